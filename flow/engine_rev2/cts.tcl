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
set stage 0
foreach cell $clock_root_delay {
    set root [lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] { $iterm getInst }] 0]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $cell -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_root_delay_$stage -net_name clknet_root_delay_$stage
    incr stage
}

# SRAMs on the register tree
# Each clock pin gets a buffer of its own, fed from the tree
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
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} {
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

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    error "no driver on the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the tree net whose arrival with the SRAM's buffer and wire, and what that
# SRAM's first choice missed by, lies nearest the aim
proc nearest_net {candidates x y aim bias} {
    set best ""
    dict for {net entry} $candidates {
        lassign $entry arrival position
        lassign $position net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set predicted [expr {$arrival + 30.0 + 0.35 * $distance / $::dbu + $bias}]
        if {$best eq "" || abs($predicted - $aim) < abs($best_predicted - $aim)} {
            set best $net
            set best_predicted $predicted
        }
    }
    return [list $best [expr {$best_predicted - $bias}]]
}

# Each SRAM hangs on its tree net through a chain of buffers: one beside the
# net's driver, so that the net carries one input, repeaters at most
# sram_clock_spacing apart, and one beside the macro's pin, which keeps the
# clock's edge at the macro sharp. A single buffer at either end left 250 ps
# of slew on the long wire.
proc sram_chain {macro} {
    set chain {}
    set iterm [[[ord::get_db_block] findInst $macro] findITerm clk]
    while {[$iterm getNet] ne "NULL"} {
        set buffer [[driver_of $iterm] getInst]
        if {![string match clkbuf_sram_* [$buffer getName]]} {
            break
        }
        lappend chain $buffer
        set iterm [$buffer findITerm A]
    }
    return $chain
}

proc hang_sram {macro net candidates} {
    global dbu macro_halo tree_buffers sram_clock_spacing
    set chain [sram_chain $macro]
    if {[llength $chain] && [[[lindex $chain end] findITerm A] getNet] eq $net} {
        return
    }
    if {[llength $chain]} {
        remove_buffers {*}[lmap buffer $chain { $buffer getName }]
    }
    set inst [[ord::get_db_block] findInst $macro]
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect $net

    lassign [centre $iterm] x y
    set box [$inst getBBox]
    set offset [expr {($macro_halo + 1.0) * $dbu}]
    set end_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $offset : [$box xMax] + $offset}]
    lassign [lindex [dict get $candidates $net] 1] start_x start_y
    set length [expr {double(abs($end_x - $start_x) + abs($y - $start_y)) / $dbu}]
    set stages [expr {max(1, int(ceil($length / $sram_clock_spacing)))}]
    set name [string map {. _ / _} $macro]
    set load $iterm
    for {set stage $stages} {$stage >= 0} {incr stage -1} {
        set at_x [expr {($start_x + ($end_x - $start_x) * $stage / double($stages)) / $dbu}]
        set at_y [expr {($start_y + ($y - $start_y) * $stage / double($stages)) / $dbu}]
        insert_buffer -buffer_cell [lindex $tree_buffers 0] \
            -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] -location [list $at_x $at_y] \
            -buffer_name clkbuf_sram_${name}_$stage -net_name clknet_sram_${name}_$stage
        set load [[[driver_of $load] getInst] findITerm A]
    }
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
    lassign [nearest_net $candidates $x $y $aim 0.0] best predicted
    hang_sram [$macro getName] $best $candidates
    dict set macro_buffers [$macro getName] [list $aim $predicted $x $y]
}
detailed_placement

# The first choice misses its aim by what its chain adds beyond the estimate,
# so each SRAM that misses by more than the tolerance moves to the net that
# its last miss predicts, for up to three rounds, and ends on the net that
# came nearest.
set nearest {}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set candidates [tree_nets]
    set moved 0
    dict for {macro entry} $macro_buffers {
        lassign $entry aim predicted x y
        set arrival [pin_arrival $macro/clk]
        set net [[[lindex [sram_chain $macro] end] findITerm A] getNet]
        if {![dict exists $nearest $macro] || abs($arrival - $aim) < abs([lindex [dict get $nearest $macro] 1] - $aim)} {
            dict set nearest $macro [list $net $arrival]
        }
        if {abs($arrival - $aim) <= $sram_clock_tolerance} {
            continue
        }
        lassign [nearest_net $candidates $x $y $aim [expr {$arrival - $predicted}]] best predicted
        dict set macro_buffers $macro [list $aim $predicted $x $y]
        hang_sram $macro $best $candidates
        incr moved
    }
    detailed_placement
    if {!$moved} {
        break
    }
}
estimate_parasitics -placement
set candidates [tree_nets]
dict for {macro entry} $macro_buffers {
    lassign [dict get $nearest $macro] net arrival
    if {abs([pin_arrival $macro/clk] - [lindex $entry 0]) > abs($arrival - [lindex $entry 0])} {
        hang_sram $macro $net $candidates
    }
}
detailed_placement
estimate_parasitics -placement
dict for {macro entry} $macro_buffers {
    lassign $entry aim
    set chain [sram_chain $macro]
    puts [format "%s/clk from %s through %d buffers: aim %.1f ps, arrival %.1f ps at the slow corner" \
        $macro [[[[lindex $chain end] findITerm A] getNet] getName] [llength $chain] $aim [pin_arrival $macro/clk]]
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
