source flow/common.tcl

# A level with stage procedures of its own (the revised top) loads each
# stage as its flow does, with its estimates and bus layers.
if {[file exists [file join flow $level common.tcl]]} {
    source [file join flow $level common.tcl]
    rename load_stage load_flow_stage
    proc load_stage {stage} {
        load_flow_stage $stage
        router_hook ESTIMATE
        if {[llength [info commands bus_nets_to_upper_layers]]} {
            bus_nets_to_upper_layers
        }
    }
}
set_thread_count 4
set stage $::env(DRIFT_STAGE)
set out $::env(DRIFT_OUT)
file mkdir $out

# global route as its own report sees it, the final layout with its extraction
switch -- $stage {
    5_1_global_route {
        set clock_tree_built 1
        load_stage $stage
        estimate_parasitics -global_routing
        reread_constraints
        estimate_parasitics -global_routing
    }
    5_2_detail_route {
        # the routed netlist with its repairs, routed globally again
        set clock_tree_built 1
        load_stage $stage
        global_route -congestion_report_file [file join $out congestion.rpt]
        estimate_parasitics -global_routing
        reread_constraints
        estimate_parasitics -global_routing
    }
    6_final {
        set clock_tree_built 1
        load_stage $stage
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(DRIFT_SPEF)
        }
    }
    default {
        error "hold_drift: no stage $stage"
    }
}

# slack of every endpoint: setup at SS, hold at both corners
report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -digits 3 > [file join $out setup_slow.rpt]
foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 -digits 3 \
        > [file join $out hold_$scene.rpt]
}

# pins of the worst hold path to each endpoint, clock path included
foreach scene {slow fast} {
    set channel [open [file join $out paths_$scene.txt] w]
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
        set path [$path_end path]
        set pins [lmap pin [$path pins] { get_full_name $pin }]
        puts $channel "[get_full_name [$path pin]] [$path_end slack] [join $pins { }]"
    }
    close $channel
}

# cells and the pins on every net, to find what changed between the stages
set block [ord::get_db_block]
set channel [open [file join $out netlist.txt] w]
foreach inst [$block getInsts] {
    puts $channel "cell [$inst getName] [[$inst getMaster] getName] [join [$inst getOrigin] ,]"
}
foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    puts $channel "net [$net getName] [$net getSigType] [join [lsort $pins] { }]"
}
close $channel
puts "$stage setup wns [format %.1f [worst_slack -max -scene slow]] hold wns slow [format %.1f [worst_slack -min -scene slow]] fast [format %.1f [worst_slack -min -scene fast]]"
