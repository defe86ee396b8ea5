source flow/common.tcl
source flow/engine_rev2/common.tcl
set clock_tree_built 1
load_rev2_stage 5_1_global_route
source [file join $build_dir hosting.sdc]
set legalized 1

# the router's own additions, where it has any
set extract_options {}
proc repair_routed {setup_margin hold_margin} {}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}

# antennas on the global routes
# The kit has no diode cell, so repairs are metal bridges alone.
set antenna_report [file join $report_dir 5_2_detail_route_antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
puts "antenna violations after global route: $antennas"
repair_antennas -jumper_only -ratio_margin 30

# detailed route
set bottom_layer [lindex $tech(signal_layers) 0]
set top_layer [lindex $tech(signal_layers) end]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $report_dir 5_2_detail_route_router.rpt] -verbose 1

# setup and hold on extracted wires
# Only ends that still miss the hold target get cells here.
set hold_repair_options [list -setup_margin $hold_setup_margin]
router_hook HOLD
repair_routed $routed_setup_margin $routed_hold_margin $hold_repair_options

# design rules and antennas on the final wires
set drc_report [file join $report_dir 5_2_detail_route_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $antenna_report]
set channel [open [file join $report_dir 5_2_detail_route_summary.rpt] w]
puts $channel "drc violations $violations"
puts $channel "antenna violations $antennas"
close $channel

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
check_stage 5_2_detail_route
write_db [file join $build_dir 5_2_detail_route.odb]
write_def [file join $build_dir 5_2_detail_route.def]

# parasitics
# The rules hold one model, so one file serves both corners. It is read for
# each corner on its own, since one read for all left fast-corner hold off.
extract_parasitics -ext_model_file $tech(rcx_rules) {*}$extract_options
set spef [file join $build_dir 5_2_detail_route.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# setup and hold at both corners
set channel [open [file join $report_dir 5_2_detail_route_corners.rpt] w]
foreach scene {slow fast} {
    puts $channel [format "%-4s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $channel

# The shared report step would estimate the wires again.
proc estimate_parasitics {args} {}
report_stage 5_2_detail_route
