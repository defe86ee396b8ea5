# bus nets on the upper layers
# The layer range of a net lasts only for the session, so every stage sets
# it again on the nets that it finds by connectivity: each net that a bus
# register or an engine's data output drives, and every net along the chains
# of buffers and inverters that continue them.
proc repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc bus_net {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}
}

proc bus_nets_to_upper_layers {} {
    global bus_layers bus_registers
    set block [ord::get_db_block]
    set todo {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [bus_net [$iterm getNet]]
                        && ![regexp {^(ring_out|scan_out)} [[$iterm getMTerm] getName]]} {
                    lappend todo [$iterm getNet]
                }
            }
        } elseif {[$master isSequential] && [matches [$inst getName] $bus_registers]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [bus_net [$iterm getNet]]} {
                    lappend todo [$iterm getNet]
                }
            }
        }
    }
    set found {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![repeater $inst] || [$iterm isOutputSignal]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [bus_net [$other getNet]]} {
                    lappend todo [$other getNet]
                }
            }
        }
    }

    # The nets at an engine's pins keep every layer, so that their wires can
    # come down to the pins' layers before the engine's edge. On M6 and M7
    # alone they crowded the edges of both rows, where the detailed router
    # found more nets than tracks (runs rev2-route-V and rev2-route-AA).
    foreach name [dict keys $found] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict unset found $name
                break
            }
        }
    }
    # Short nets, such as those between a register and its first repeater
    # or along a chain of hold cells, keep every layer too. Each one on M6
    # and M7 took a stack of vias down to its pins in the crowded bands
    # (run rev2-route-1).
    foreach name [dict keys $found] {
        if {[net_length [$block findNet $name]] < $::bus_min_length} {
            dict unset found $name
        }
    }
    set nets [get_nets -quiet [dict keys $found]]
    if {[llength $nets] != [dict size $found]} {
        error "bus nets: [llength $nets] of [dict size $found] found"
    }
    set_net_routing -layers $bus_layers $nets
    puts "bus nets on $bus_layers: [llength $nets]"
}

# half the perimeter of a net's pins in microns, 0 before placement
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} {
            return 0
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# Names are matched without the escapes of their brackets.
proc matches {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
