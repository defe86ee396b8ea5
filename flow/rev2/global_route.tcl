source flow/common.tcl
source flow/rev2/common.tcl
set clock_tree_built 1
load_rev2_stage 4_1_cts
router_hook NOISE
set legalized 1

proc corner_slacks {channel when} {
    foreach scene {slow fast} {
        puts $channel [format "%-13s %-4s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $when $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# pin edges of the engines
# The detailed router brought the engines' pins up to M6 right at their
# edges, where the wires then crowded (runs rev2-route-1 and 2). Global
# route keeps little of M6 in a strip along each edge, so that the pins'
# wires leave the edge on M4 and M5 first.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu}]
    set east [expr {double([$box xMax]) / $dbu}]
    foreach edge [list [$box yMin] [$box yMax]] {
        set y [expr {double($edge) / $dbu}]
        set_global_routing_region_adjustment [list $west [expr {$y - $pin_edge_strip}] $east [expr {$y + $pin_edge_strip}]] \
            -layer M6 -adjustment $pin_edge_adjustment
    }
}

# global route
set congestion_report [file join $report_dir 5_1_global_route_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
set routed_globally 1

# port budgets against the tree on routed wires
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing
set channel [open [file join $report_dir 5_1_global_route_corners.rpt] w]
corner_slacks $channel "before repair"

# setup and hold at both corners
# This is the one hold repair of the flow.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $global_route_setup_margin
set hold_repair_options {}
router_hook HOLD
repair_timing -hold -hold_margin $global_route_hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

corner_slacks $channel "after repair"
close $channel
write_guides [file join $build_dir 5_1_global_route.guide]

save_stage 5_1_global_route
