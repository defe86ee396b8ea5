# Chains stitched again in the order of the built tree, so that neighbours in
# a chain share a leaf or a near branch. Each chain keeps its ports, its
# tail flip-flop (the one nearest its scan output), its lockup latches and
# ring flip-flops, and release 1.1's length.

set block [ord::get_db_block]
set scan_masters [lmap {plain scan} $tech(scan_pairs) { set scan }]

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in $::scan_masters}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the scan load behind a net, through buffers that repair put there
proc next_in_chain {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set name [$inst getName]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend found $inst
            } elseif {$pin eq "D" && [string match scan_lockup_* $name]} {
                lappend found $inst
            } elseif {[string match scan_out_buffer_* $name]} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                set out [output_of $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan order: net [$net getName] leads to [llength $found] scan loads"
    }
    return [lindex $found 0]
}

proc scan_output_net {inst} {
    set pin [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_q_[$inst getName]]
        $iterm connect $net
    }
    return $net
}

# chains as they stand
set chains {}
set head_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set members {}
    while 1 {
        set inst [next_in_chain $net]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            break
        }
        if {![llength $members]} {
            lappend head_nets [[$inst findITerm SI] getNet]
        }
        lappend members $inst
        set net [scan_output_net $inst]
    }
    lappend chains $members
}

# tails, the ring segment and the core flip-flops in the chains' bodies
set tails {}
set ring_segment {}
set pool {}
foreach members $chains {
    lappend tails [lindex $members end]
    set in_ring 0
    foreach inst [lrange $members 0 end-1] {
        if {[$inst getName] eq "scan_lockup_ring"} {
            set in_ring 1
        }
        if {$in_ring} {
            lappend ring_segment $inst
        } else {
            dict set pool $inst 1
        }
        if {[$inst getName] eq "scan_lockup_core"} {
            set in_ring 0
        }
    }
}
set ring_flops [expr {[llength $ring_segment] - 2}]

# Heads are the chains' registers behind the scan inputs, so each is the one
# whose clock lies nearest release 1.1's head, counted from the mean register
# arrival at the slow corner, with a little weight for the distance to its pin.
set arrivals {}
dict for {pin arrival} [clock_arrivals clk slow] {
    dict set arrivals [string map {\\ {}} [file dirname $pin]] $arrival
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set aim [expr {$mean_arrival + [lindex $scan_head_offset $chain]}]
    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst [dict keys $pool] {
        lassign [centre $inst] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / [$block getDbUnitsPerMicron]}]
        set cost [expr {abs([dict get $arrivals [string map {\\ {}} [$inst getName]]] - $aim) + 0.02 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    lappend heads $best
    dict unset pool $best
    puts [format "scan order: chain %d starts at %s, %.1f ps from its aim" $chain [$best getName] \
        [expr {[dict get $arrivals [string map {\\ {}} [$best getName]]] - $aim}]]
}

# Every item on a clock net, flip-flops and the subtrees under buffers and
# clock gates, is visited nearest first from where the walk stands.
proc nearest_first {items position} {
    set order {}
    while {[llength $items]} {
        lassign $position x y
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            lassign [lindex $item 1] item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set position [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    return $order
}

set tree_order {}
set walk_position {0 0}
proc walk {net} {
    global pool tree_order walk_position
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "CLK" && [dict exists $pool $inst]} {
            lappend items [list flop [centre $inst] $inst]
        } elseif {($pin eq "A" && [string match BUF* $master]) || ($pin eq "CLK" && [string match ICG* $master])} {
            set out [output_of $inst]
            if {$out ne "" && [$out getNet] ne "NULL"} {
                lappend items [list tree [centre $inst] [$out getNet]]
            }
        }
    }
    foreach item [nearest_first $items $walk_position] {
        lassign $item kind position object
        if {$kind eq "flop"} {
            lappend tree_order $object
            set walk_position $position
        } else {
            walk $object
        }
    }
}
walk [[$block findBTerm clk] getNet]
if {[llength $tree_order] != [dict size $pool]} {
    error "scan order: the tree reaches [llength $tree_order] of [dict size $pool] chain flip-flops"
}

# new chains, cut from the tree order at the set lengths
if {[llength $scan_chain_lengths] != $scan_chains} {
    error "scan order: [llength $scan_chain_lengths] lengths for $scan_chains chains"
}
set total [expr {[llength $tree_order] + [llength $heads] + [llength $tails] + $ring_flops}]
if {[tcl::mathop::+ {*}$scan_chain_lengths] != $total} {
    error "scan order: lengths add up to [tcl::mathop::+ {*}$scan_chain_lengths], the chains hold $total"
}
set start 0
set new_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set body [expr {[lindex $scan_chain_lengths $chain] - 2}]
    if {$chain == $scan_chains - 1} {
        incr body -$ring_flops
    }
    set members [lrange $tree_order $start [expr {$start + $body - 1}]]
    incr start $body
    if {$chain == $scan_chains - 1 && [llength $ring_segment]} {
        set split [expr {[llength $members] / 2}]
        set members [concat [lrange $members 0 [expr {$split - 1}]] $ring_segment [lrange $members $split end]]
    }
    set members [concat [list [lindex $heads $chain]] $members [list [lindex $tails $chain]]]
    lappend new_chains $members
}

# stitch
proc feed {inst net} {
    set pin [expr {[string match scan_lockup_* [$inst getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
    }
}
set report [open [file join $report_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $new_chains $chain]
    set net [lindex $head_nets $chain]
    set previous ""
    set latches 0
    foreach inst $members {
        feed $inst $net
        if {[$inst getName] eq "scan_lockup_ring"} {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
            $inst setLocation {*}[$previous getLocation]
            incr latches
        } elseif {[$inst getName] eq "scan_lockup_core"} {
            incr latches
        }
        set net [scan_output_net $inst]
        set previous $inst
    }
    set flops [expr {[llength $members] - $latches}]
    puts $report "chain $chain: $flops flip-flops, $latches lockup latches, scan_in\[$chain\]  [[lindex $members 0] getName] ... [[lindex $members end] getName] scan_out\[$chain\]"
}
close $report

# buffers that only served the old order
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set out [output_of $inst]
        if {$out eq ""} {
            continue
        }
        set net [$out getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}

# neighbours in a chain by the clock nets that they hang on
set same 0
set pairs 0
foreach members $new_chains {
    foreach first [lrange $members 0 end-1] second [lrange $members 1 end] {
        if {![is_scan_flop $first] || ![is_scan_flop $second]} {
            continue
        }
        incr pairs
        incr same [expr {[[$first findITerm CLK] getNet] eq [[$second findITerm CLK] getNet]}]
    }
}
puts [format "scan order: %d chains stitched in tree order, %d of %d neighbours on one clock net, %d buffers of the old order taken out" \
    $scan_chains $same $pairs $removed]
