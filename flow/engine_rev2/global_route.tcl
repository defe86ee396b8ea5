source flow/common.tcl
source flow/engine_rev2/common.tcl
set clock_tree_built 1
load_rev2_stage 4_1_cts
set legalized 1

proc corner_slacks {channel when} {
    foreach scene {slow fast} {
        puts $channel [format "%-13s %-4s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $when $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# output port buffers at their pins
# The global placement pulls a port buffer towards the logic that drives it,
# and left cw_tready's 120 um from its pin: a wire of 21 fF inside the engine
# on top of the 26 fF of wire that release 1.2's top hangs on the pin, which
# took its slew at SS over the limit at the top (run engine-rev2-15). Each
# output's buffer is put at its pin once the tree is built, so that the tree
# and the port registers' clocks stay as they were (run engine-rev2-16), and
# the repair below drives the wire that now leads to it.
if {$place_output_buffers_at_pins} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm getIoType] ne "OUTPUT" || ![string match BUF* [$master getName]]} {
                continue
            }
            set box [$bterm getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    puts "output port buffers put at their pins: $moved"
    detailed_placement
}

# global route
set congestion_report [file join $report_dir 5_1_global_route_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
set routed_globally 1

# port budgets against the tree on routed wires
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing
source flow/engine_rev2/hosting.tcl
host_input_delays $global_route_hold_margin [file join $build_dir hosting.sdc]
set channel [open [file join $report_dir 5_1_global_route_corners.rpt] w]
corner_slacks $channel "before repair"

# setup and hold at both corners
# This is the one hold repair of the flow, only at the ends that miss.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $global_route_setup_margin
set hold_repair_options [list -setup_margin $hold_setup_margin]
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
