# make passes what flat_timing.tcl takes, which reads the flat view here.
set check "FLAT CLOCK"
set flat_view_only 1
source scripts/flat_timing.tcl

set insertion_limit 595.0
set skew_limit 100.0
set top_budget 295.0
set engine_budget 300.0

# Arrivals count from the clock edge, so the driving cell that the constraints
# put on the port is counted in. Each is midway between the early and the late
# arrival, as in sign-off's own clock arrival figures, and the derated extremes
# are printed beside them.
proc arrival {pin clock} {
    sta::with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    if {$rise_early ne "---"} {
        return [list $rise_early $rise_late]
    }
    if {$fall_early ne "---"} {
        return [list $fall_early $fall_late]
    }
    return {}
}
proc middle {times} {
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}
proc region {name} {
    set prefix [string range $name 0 [string first / $name]-1]
    expr {$prefix in $::engines ? $prefix : "top"}
}

# every register, latch and SRAM clock pin of the hierarchy; clock gates are
# part of the tree
set sinks {}
set unreached {}
set clocks {clk ring_clk}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_clock_gate]} {
        continue
    }
    set name [get_full_name $pin]
    set found {}
    foreach clock $clocks {
        set times [arrival $pin $clock]
        if {[llength $times]} {
            lappend found $clock $times
        }
    }
    if {[llength $found] == 0} {
        lappend unreached $name
    } elseif {[llength $found] > 2} {
        fail "$name is reached by [join [dict keys $found] { and }]"
    } else {
        lassign $found clock times
        dict lappend sinks $clock [list $name [region $name] {*}$times]
    }
}
puts "sinks: [join [lmap clock $clocks { format "%d on %s" [expr {[dict exists $sinks $clock] ? [llength [dict get $sinks $clock]] : 0}] $clock }] {, }], [llength $unreached] without a clock"
if {[llength $unreached]} {
    fail "[llength $unreached] register or SRAM clock pins have no clock, such as [lindex $unreached 0]"
}
foreach clock $clocks {
    if {![dict exists $sinks $clock]} {
        fail "$clock reaches no register"
    }
}

# every SRAM clock pin is a sink
set sink_names {}
foreach entry [concat {*}[dict values $sinks]] {
    dict set sink_names [lindex $entry 0] 1
}
set sram_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    set name [get_full_name $sram]/clk
    if {![dict exists $sink_names $name]} {
        fail "$name is not a clock sink"
    }
    dict set sram_pins $name 1
}

set report [file join $report_dir clock_${mode}_$corner.rpt]
set channel [open $report w]
proc say {text} {
    puts $text
    puts $::channel $text
}
set failures {}
foreach clock $clocks {
    set entries [lsort -real -index 4 [lmap entry [dict get $sinks $clock] {
        lassign $entry name region early late
        list $name $region $early $late [expr {($early + $late) / 2.0}]
    }]]
    set times [lmap entry $entries { lindex $entry 4 }]
    set low [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set srams_here [llength [lmap entry $entries { if {![dict exists $sram_pins [lindex $entry 0]]} continue; set entry }]]
    say ""
    say [format "%s at the %s corner, %s mode: %d sinks (%d SRAMs)" $clock $corner $mode [llength $entries] $srams_here]
    say [format "  insertion min %.1f  max %.1f  mean %.1f ps, skew %.1f ps" $low $high $mean $skew]
    say [format "  derated: earliest early %.1f, latest late %.1f ps" \
        [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 2 }]] \
        [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 3 }]]]
    foreach entry [lrange $entries 0 2] {
        say [format "  earliest %7.1f  %s" [lindex $entry 4] [lindex $entry 0]]
    }
    foreach entry [lreverse [lrange $entries end-2 end]] {
        say [format "  latest   %7.1f  %s" [lindex $entry 4] [lindex $entry 0]]
    }

    # by level: the top's share to each engine's clock pin, the engine's own after it
    say [format "  %-10s %7s %8s %8s %8s %8s %9s" region sinks min max mean "at pin" "inside"]
    set top_share 0.0
    set engine_share 0.0
    foreach region [concat top $engines] {
        set here [lmap entry $entries { if {[lindex $entry 1] ne $region} continue; lindex $entry 4 }]
        if {![llength $here]} {
            continue
        }
        set entry_text -
        set inside_text -
        if {$region ne "top"} {
            set net [get_nets -quiet $region/$clock]
            set first {}
            if {$net ne ""} {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set times_at [arrival $pin $clock]
                    if {[llength $times_at]} {
                        lappend first [middle $times_at]
                    }
                }
            }
            if {![llength $first]} {
                fail "$clock reaches no cell inside $region from its $clock pin"
            }
            set at_pin [tcl::mathfunc::min {*}$first]
            set inside [expr {[tcl::mathfunc::max {*}$here] - $at_pin}]
            set top_share [expr {max($top_share, $at_pin)}]
            set engine_share [expr {max($engine_share, $inside)}]
            set entry_text [format %.1f $at_pin]
            set inside_text [format %.1f $inside]
        }
        say [format "  %-10s %7d %8.1f %8.1f %8.1f %8s %9s" $region [llength $here] \
            [tcl::mathfunc::min {*}$here] [tcl::mathfunc::max {*}$here] \
            [expr {[tcl::mathop::+ {*}$here] / [llength $here]}] $entry_text $inside_text]
    }

    # histogram, in bins of 10 ps or wider to keep it within 40 lines
    set width [expr {10 * max(1, int(ceil(($high - $low) / 400.0)))}]
    set bins {}
    foreach time $times {
        dict incr bins [expr {int(floor($time / $width)) * $width}]
    }
    set largest [tcl::mathfunc::max {*}[dict values $bins]]
    for {set bin [expr {int(floor($low / $width)) * $width}]} {$bin <= $high} {incr bin $width} {
        set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
        say [format "  %5d-%-5d %7d %s" $bin [expr {$bin + $width}] $count [string repeat # [expr {int(ceil(50.0 * $count / $largest))}]]]
    }

    # Both clocks are held to the limits. The shares between the levels are
    # set for clk only, so ring_clk's are reported without a budget.
    if {$clock eq "clk"} {
        say [format "  top share %.1f ps against %.0f, engine share %.1f ps against %.0f" \
            $top_share $top_budget $engine_share $engine_budget]
    } else {
        say [format "  top share %.1f ps, engine share %.1f ps" $top_share $engine_share]
    }
    say [format "  insertion %.1f ps against %.0f, skew %.1f ps against %.0f" $high $insertion_limit $skew $skew_limit]
    if {$high > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %.0f at %s" $clock $high $insertion_limit [lindex $entries end 0]]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.0f between %s and %s" $clock $skew $skew_limit \
            [lindex $entries 0 0] [lindex $entries end 0]]
    }
}
close $channel

puts [format "session %.1f s, %.0f MB" [expr {([clock milliseconds] - $started) / 1000.0}] [expr {[sta::memory_usage] / 1048576.0}]]
if {[llength $failures]} {
    fail "[join $failures {, }] at the $corner corner"
}
puts "FLAT CLOCK PASS: $mode at the $corner corner"
