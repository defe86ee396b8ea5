source flow/common.tcl
set clock_tree_built 1
set step $::env(CORR_STEP)
set out $::env(CORR_OUT)
file mkdir $out

read_libraries
read_db $::env(CORR_DB)
read_constraints

# route to M7
# The engine routes on M2 to M5 alone. This second route of its clock tree
# database opens M6 and M7, so that extraction sees wires on them too. It is
# never timed or handed on.
if {$step eq "route"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc [file join $out route_drc.rpt]
    extract_parasitics -ext_model_file $tech(rcx_rules) -allow_connection_faults
    write_spef [file join $out route.spef]
    write_db [file join $out route.odb]
    exit
}

if {$step eq "geometry"} {
    # input pin capacitance at the slow corner
    set macro_libs [lmap lib $tech(macro_libs) {file tail $lib}]
    set channel [open [file join $out pin_caps.txt] w]
    foreach library [get_libs *] {
        set file [file tail [get_property $library filename]]
        if {![string match *_SS_* $file] && $file ni $macro_libs} {
            continue
        }
        foreach cell [get_lib_cells -quiet [get_name $library]/*] {
            foreach port [get_lib_pins -quiet [get_name $library]/[get_name $cell]/*] {
                if {[get_property $port direction] eq "input"} {
                    puts $channel "[get_name $cell] [get_name $port] [get_property $port capacitance]"
                }
            }
        }
    }
    close $channel

    # routed length and vias by layer of every net
    report_wire_length -net [get_nets *] -detailed_route -verbose -file [file join $out lengths.txt]
    report_wire_length -net [get_nets *] -global_route -verbose -file [file join $out global_lengths.txt]
    set channel [open [file join $out vias.txt] w]
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set counts {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                dict incr counts [[[$decoder getTechVia] getBottomLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                dict incr counts [[[$decoder getVia] getBottomLayer] getName]
            }
        }
        puts $channel "[$net getName] [$net getSigType] $counts"
    }
    close $channel
    exit
}

# worst paths of the listed endpoints, estimated and extracted
if {$step eq "paths"} {
    set channel [open $::env(CORR_ENDPOINTS)]
    set endpoints [split [string trim [read $channel]] \n]
    close $channel
    source $::env(CORR_SLACK_TABLE)
    estimate_parasitics -global_routing
    foreach kind {estimated extracted} {
        if {$kind eq "extracted"} {
            foreach corner {slow fast} {
                read_spef -corner $corner $::env(CORR_SPEF)
            }
        }
        set report [open [file join $out paths_$kind.txt] w]
        foreach endpoint $endpoints {
            set pin [get_pins -quiet $endpoint]
            if {$pin eq ""} {
                set pin [get_ports $endpoint]
            }
            with_output_to_variable text {
                report_checks -path_delay max -scenes slow -to $pin -fields {cap slew fanout input_pins nets} -digits 2
            }
            puts $report "endpoint $endpoint"
            puts $report $text
        }
        close $report
    }
    exit
}

# wires estimated from the global routes and from the placement, one SPEF for each table
foreach table $::env(CORR_TABLES) {
    source $table
    estimate_parasitics -global_routing -spef_file [file join $out [file rootname [file tail $table]].spef]
}
foreach table $::env(CORR_PLACEMENT_TABLES) {
    source $table
    estimate_parasitics -placement -spef_file [file join $out [file rootname [file tail $table]]_placement.spef]
}

# setup slack of every endpoint at the slow corner, estimated and extracted
if {$::env(CORR_SLACK_TABLE) ne ""} {
    source $::env(CORR_SLACK_TABLE)
    estimate_parasitics -global_routing
    report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -digits 3 \
        > [file join $out endpoints_estimated.txt]
    estimate_parasitics -placement
    report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -digits 3 \
        > [file join $out endpoints_placement.txt]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CORR_SPEF)
    }
    report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -digits 3 \
        > [file join $out endpoints_extracted.txt]

    # estimate with the extraction read over it for the clock nets alone, then for the data nets alone
    foreach {kind spef} [list clock $::env(CORR_CLOCK_SPEF) data $::env(CORR_DATA_SPEF)] {
        if {$spef eq ""} {
            continue
        }
        estimate_parasitics -global_routing
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -digits 3 \
            > [file join $out endpoints_${kind}_extracted.txt]
    }

    # the router's own estimate from the extraction rules, for comparison
    set_extraction_rules_file $tech(rcx_rules)
    estimate_parasitics -global_routing
    report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -digits 3 \
        > [file join $out endpoints_rules.txt]
}
