# bus nets on the upper layers
# The layer range of a net lasts only for the session, so every stage sets
# it again on the nets that it finds by connectivity: each net at an
# engine's data pins, each net that a bus register drives, and every net
# along the chains of buffers and inverters that continue them.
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
                if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in|scan_out)} [[$iterm getMTerm] getName]]
                        && [bus_net [$iterm getNet]]} {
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
            if {![repeater $inst]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {$other ne $iterm && [bus_net [$other getNet]]} {
                    lappend todo [$other getNet]
                }
            }
        }
    }
    set nets [get_nets -quiet [dict keys $found]]
    if {[llength $nets] != [dict size $found]} {
        error "bus nets: [llength $nets] of [dict size $found] found"
    }
    set_net_routing -layers $bus_layers $nets
    puts "bus nets on $bus_layers: [llength $nets]"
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
