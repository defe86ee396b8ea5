# Shared by every stage. make passes LEVEL, TOP, BUILD_DIR, TECH and SDC.

set started [clock milliseconds]
set level $::env(LEVEL)
set top $::env(TOP)
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

source $::env(TECH)
set_thread_count 8
source [file join flow $level settings.tcl]

# hardened blocks of this level, with their abstract and timing views
proc block_views {} {
    if {![info exists ::env(BLOCK_DIR)] || $::env(BLOCK_DIR) eq ""} {
        return {}
    }
    return [list $::env(BLOCK_DIR)]
}

proc read_libraries {} {
    global tech
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
            read_liberty -corner $corner $lib
        }
        foreach dir [block_views] {
            foreach lib [glob -directory $dir *_$corner.lib] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc read_physical {} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    foreach dir [block_views] {
        foreach lef [glob -directory $dir *.lef] {
            read_lef $lef
        }
    }
}

proc read_constraints {} {
    global tech level
    read_sdc $::env(SDC)
    source flow/layer_rc.tcl

    # The table's clock wire is fitted on the engine's clock nets, so other
    # levels take the values of their top clock layer.
    if {$level ne "engine"} {
        set_wire_rc -clock -layer [lindex $tech(clock_layers) end]
    }
    set_dont_use $tech(dont_use)
}

# The port delays count from the registers nearest the mean clock arrival,
# which move as the tree is built and the wires are estimated anew. A minimum
# delay is added beside the maximum one, so a second read keeps the old
# minimum next to the new, and hold repair then pads the ports against the
# older of the two. The cluster's tree stage padded them against the ideal
# clock's 0 ps (false hold misses of up to 577 ps).
proc reread_constraints {} {
    foreach clock {clk ring_clk} {
        unset_input_delay -clock [get_clocks $clock] [all_inputs]
        unset_output_delay -clock [get_clocks $clock] [all_outputs]
    }
    read_sdc $::env(SDC)
}

# rising clock arrivals in ps at the clock pins of a clock's registers and
# macros, as a dict from pin name, at one scene, midway between early and late
proc clock_arrivals {clock scene} {
    set arrivals {}
    set head "($clock ^) r "
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $arrivals
}

proc set_layers {} {
    global tech
    set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db [file join $build_dir $stage.odb]
    read_constraints
    set_layers
}

proc save_stage {stage} {
    global build_dir
    if {[supply_grid_built]} {
        global_connect
    }
    check_stage $stage
    write_db [file join $build_dir $stage.odb]
    write_def [file join $build_dir $stage.def]
    report_stage $stage
}

proc supply_grid_built {} {
    set net [[ord::get_db_block] findNet VDD]
    expr {$net ne "NULL" && [llength [$net getSWires]] > 0}
}

# A stage fails on an unconstrained or unclocked endpoint, a loop, a macro off
# the grid, outside the core or on another macro, and a supply pin that the
# grid does not reach.
proc check_stage {stage} {
    global report_dir
    set file [file join $report_dir ${stage}_check_setup.rpt]
    worst_slack -max
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
    if {[file size $file] > 0} {
        error "$stage: check_setup finds unconstrained or unclocked endpoints, loops or stray clocks, see $file"
    }

    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$stage: macro [$inst getName] lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "$stage: macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "$stage: macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    if {[supply_grid_built]} {
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
                    error "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
        foreach net {VDD VSS} {
            if {[info exists ::legalized] && $::legalized} {
                set connected [check_power_grid -net $net]
            } else {
                set connected [check_power_grid -net $net -floorplanning]
            }
            if {!$connected} {
                error "$stage: the grid of $net is not in one piece"
            }
        }
    }
}

proc cells_placed {} {
    set placed 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr cells
            incr placed [$inst isPlaced]
        }
    }
    return [expr {$placed > $cells / 2}]
}

# Worst path and endpoint slacks of the stage, and one line of figures for
# the stage table. Setup is read at the slow corner and hold at both.
proc report_stage {stage} {
    global report_dir
    if {[info exists ::routed_globally] && $::routed_globally} {
        estimate_parasitics -global_routing
    } elseif {[cells_placed]} {
        estimate_parasitics -placement
    }
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir ${stage}_worst.rpt]
    report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > [file join $report_dir ${stage}_worst_hold.rpt]
    report_checks -path_delay max -scenes slow -format end -group_path_count 200 -digits 1 > [file join $report_dir ${stage}_endpoints.rpt]
    report_checks -path_delay min -format end -group_path_count 200 -digits 1 > [file join $report_dir ${stage}_endpoints_hold.rpt]

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0}]
    set line [format "%-18s cells %6d  cell_area %9.1f  macro_area %8.1f  core %8.1f  utilization %5.1f%%  wns %7.1f  tns %10.1f  hold_wns %7.1f  seconds %4d" \
        $stage $cells $cell_area $macro_area $core_area $utilization \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min] \
        [expr {([clock milliseconds] - $::started) / 1000}]]
    if {[info exists ::env(FLOW_REPORT_HOOK)] && $::env(FLOW_REPORT_HOOK) ne ""} {
        source $::env(FLOW_REPORT_HOOK)
    }
    puts $line
    set channel [open [file join $report_dir stages.txt] a]
    puts $channel $line
    close $channel
}
