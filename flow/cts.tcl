source flow/common.tcl
load_stage 3_3_detail_place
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

# SRAMs on the register tree
# Each clock pin gets a buffer of its own beside the macro, fed from the tree
# net one level above the register leaves that reaches it first, counting the
# arrival at that net's leaf buffer and 0.2 ps for each micron to the macro.
# The nearest net alone left macros as the latest pins of the tree.
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_loads {net kind} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set name [[[$iterm getInst] getMaster] getName]
        if {$kind eq "buffer" && $name in $::tree_buffers} {
            lappend found [$iterm getInst]
        } elseif {$kind eq "register" && ([string match *DFF* $name] || [string match SDF* $name])} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# nets of the ungated tree that drive leaf buffers, with those buffers
proc leaf_parents {root} {
    set parents {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaves {}
        foreach buffer [tree_loads $net buffer] {
            set next [output_net $buffer]
            lappend pending $next
            if {[llength [tree_loads $next register]]} {
                lappend leaves $buffer
            }
        }
        if {[llength $leaves]} {
            dict set parents $net $leaves
        }
    }
    return $parents
}

proc leaf_arrival {leaf} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$leaf getName]/A] vertices] 0] rise max]
    sta::time_sta_ui [$path arrival]
}

estimate_parasitics -placement
foreach {iterm root} $macro_clock_pins {
    lassign [centre $iterm] x y
    set best ""
    dict for {net leaves} [leaf_parents $root] {
        foreach leaf $leaves {
            lassign [centre $leaf] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            set cost [expr {[leaf_arrival $leaf] + 0.2 * $distance / $dbu}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_distance $distance
            }
        }
    }
    set macro [$iterm getInst]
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
    puts [format "%s/clk from %s, %.1f um from its leaf buffer" [$macro getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

detailed_placement
estimate_parasitics -placement

# port budgets against the built tree
set clock_tree_built 1
reread_constraints
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin 10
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
