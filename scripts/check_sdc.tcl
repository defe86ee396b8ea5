# Usage: tclsh scripts/check_sdc.tcl ?-numeric? FILE...
# A hand-off constraint file must stand alone: plain SDC commands with literal
# values, and nothing that sources, reads or computes. Each file is run in an
# interpreter that knows only those commands, so a source, a variable, a proc
# or any other Tcl fails it. With -numeric a port delay must also count from
# its clock alone and name no reference pin.

set commands {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate
    set_driving_cell set_load set_input_transition set_max_transition set_max_capacitance set_max_fanout
}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks list}

# where each command holds its numbers: the first word, the last, or the word
# after one of the options named
set numbers {
    create_clock -period set_clock_uncertainty {-setup -hold} set_input_delay first set_output_delay first
    set_max_delay last set_min_delay last set_case_analysis first set_timing_derate {-early -late}
    set_load -pin_load set_driving_cell {-input_transition_rise -input_transition_fall}
}

set numeric 0
if {[lindex $argv 0] eq "-numeric"} {
    set numeric 1
    set argv [lrange $argv 1 end]
}

proc sdc_command {name args} {
    global numbers numeric
    if {$numeric && $name in {set_input_delay set_output_delay} && "-reference_pin" in $args} {
        error "$name names a reference pin where its delay must be a number"
    }
    set values {}
    if {[dict exists $numbers $name]} {
        set where [dict get $numbers $name]
        if {$where eq "first"} {
            set values [lrange $args 0 0]
        } elseif {$where eq "last"} {
            set values [lrange $args end end]
        } else {
            foreach option $where {
                foreach at [lsearch -all -exact $args $option] {
                    lappend values [lindex $args $at+1]
                }
            }
        }
    }
    foreach value $values {
        if {![string is double -strict $value]} {
            error "$name holds '$value' where a number must stand"
        }
    }
    incr ::count($name)
}

set status 0
foreach file $argv {
    array unset count
    set reader [interp create -safe]
    foreach name [$reader eval {info commands}] {
        $reader hide $name
    }
    foreach name $commands {
        interp alias $reader $name {} sdc_command $name
    }
    foreach name $queries {
        interp alias $reader $name {} list $name
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {$reader eval $text} message]} {
        puts "HANDOFF SDC FAIL: $file: $message"
        set status 1
    } elseif {![info exists count(create_clock)] || (![info exists count(set_input_delay)] && ![info exists count(set_output_delay)])} {
        puts "HANDOFF SDC FAIL: $file has no clock or no port delay"
        set status 1
    } else {
        puts "HANDOFF SDC PASS: $file, [join [lmap name [lsort [array names count]] { format "%s %d" $name $count($name) }] {, }]"
    }
    interp delete $reader
}
exit $status
