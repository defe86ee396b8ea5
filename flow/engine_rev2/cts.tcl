source flow/common.tcl
source flow/engine_rev2/common.tcl
load_rev2_stage 3_3_detail_place
set legalized 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffers [lrange $tech(clock_buffers) end-1 end]

# SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. They are taken off for the build and hung on the
# register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(macros)} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
}

# tree
# The two largest clock buffers give the shortest insertion. With the whole
# list the tree came out a level deeper and about 9 ps later. A leaf slew aim
# of 40 ps, against the libraries' 37.5, took a level off most gated branches.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tech(clock_root_buffer) -max_skew 40 -max_slew 40

# root delay
# The tree comes out faster than release 1.1's, to which release 1.2's top
# is matched, so a buffer ahead of its root brings the registers back.
if {$clock_root_delay ne ""} {
    set root [lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] { $iterm getInst }] 0]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $clock_root_delay -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_root_delay -net_name clknet_root_delay
}

# SRAMs on the register tree
# Each clock pin gets a buffer of its own beside the macro, fed from the tree
# net whose arrival, with 30 ps for the buffer and 0.35 ps for each micron to
# the macro, lies nearest the macro's aim: the mean register arrival at the
# slow corner and the macro's offset from it.
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
    sta::time_sta_ui [$path arrival]
}

# nets of clk's tree under clock buffers, with the arrival at one of their
# loads
proc tree_nets {} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend pending $output
            foreach load [$output getITerms] {
                if {![$load isOutputSignal]} {
                    dict set nets $output [list [pin_arrival [[$load getInst] getName]/[[$load getMTerm] getName]] [centre $inst]]
                    break
                }
            }
        }
    }
    return $nets
}

estimate_parasitics -placement
set register_arrivals [dict values [clock_arrivals clk slow]]
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set candidates [tree_nets]
set macro_buffers {}
foreach {iterm root} $macro_clock_pins {
    set macro [$iterm getInst]
    set wrapper [lindex [split [$macro getName] .] 0]
    set aim [expr {$mean_arrival + [dict get $sram_clock_offset $wrapper]}]
    lassign [centre $iterm] x y
    set best ""
    dict for {net entry} $candidates {
        lassign $entry arrival position
        lassign $position net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set cost [expr {abs($arrival + 30.0 + 0.35 * $distance / $dbu - $aim)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
        }
    }
    $iterm connect $best

    # beside the pin, just outside the macro and its halo
    set box [$macro getBBox]
    set offset [expr {$macro_halo + 1.0}]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {double([$box xMin]) / $dbu - $offset}]
    } else {
        set buffer_x [expr {double([$box xMax]) / $dbu + $offset}]
    }
    set name [string map {. _ / _} [$macro getName]]
    insert_buffer -buffer_cell [lindex $tree_buffers 0] -load_pins [get_pins [$macro getName]/clk] \
        -location [list $buffer_x [expr {double($y) / $dbu}]] -buffer_name clkbuf_$name -net_name clknet_$name
    lappend macro_buffers [$macro getName] $aim [$best getName] $best_distance
}

detailed_placement
estimate_parasitics -placement
foreach {macro aim net distance} $macro_buffers {
    puts [format "%s/clk from %s, %.1f um away: aim %.1f ps, arrival %.1f ps at the slow corner" \
        $macro $net [expr {double($distance) / $dbu}] $aim [pin_arrival $macro/clk]]
}
detailed_placement
estimate_parasitics -placement

# scan chains in the order of the tree
if {$scan_order_by_tree} {
    source flow/engine_rev2/scan_order.tcl
    detailed_placement
    estimate_parasitics -placement
}

# port budgets against the built tree
set clock_tree_built 1
reread_constraints
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -setup_margin $tree_setup_margin
if {$tree_hold_repair} {
    repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement

# insertion and skew of the tree, slack at both corners
estimate_parasitics -placement
set clock_report [file join $report_dir 4_1_cts_clock.rpt]
report_cts -out_file $clock_report
set channel [open $clock_report a]
foreach scene {slow fast} {
    puts $channel "\n$scene corner"
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    puts $channel $text
    with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
    puts $channel $text
    puts $channel [format "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
set arrivals [dict values [clock_arrivals clk slow]]
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
puts $channel [format "\nclk registers and macros at the slow corner: insertion %.1f to %.1f ps, skew %.1f ps" $first $last [expr {$last - $first}]]
close $channel

save_stage 4_1_cts
