# make passes MODE.
# The mode's constraints as the integrator's timer reads them: the committed
# file is run once on the routed level with its parasitics, so that the port
# references are the registers nearest the mean clock arrival at the slow and
# fast corners, and the result is written back as plain commands, once with
# those registers named and once a corner with their clock arrivals in the
# port delays.
source flow/common.tcl
set_thread_count 4
set mode $::env(MODE)
set output [file join $build_dir handoff constraints]
file mkdir $output

read_libraries
read_db [file join $build_dir 6_final.odb]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir 6_final.spef]
}
set clock_tree_built 1
read_sdc [file join constraints ${level}_$mode.sdc]
set written [file join $output ${level}_$mode.sdc.written]
write_sdc -digits 4 $written

# The writer names the slow library in each driving cell, which a session of
# the fast corner alone can't find, so the library is left to the reader. It
# also repeats the SRAM derates once for each corner's library, and a repeated
# command of one line is dropped.
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set kept {}
set seen {}
set continued 0
foreach line [split $text \n] {
    if {[string match "#*" $line]} {
        continue
    }
    set line [regsub {^(set_driving_cell) -library \S+ } $line {\1 }]
    set single [expr {!$continued && ![string match {*\\} $line]}]
    set continued [string match {*\\} $line]
    if {$single && $line ne "" && [dict exists $seen $line]} {
        continue
    }
    dict set seen $line 1
    lappend kept $line
}

set source "written from constraints/${level}_$mode.sdc on the routed level"
set sdc [file join $output ${level}_${mode}_reference_pin.sdc.new]
set channel [open $sdc w]
puts $channel "# $top, $mode mode, both corners, $source"
puts $channel "# times in ps, loads in fF"
puts $channel "set_units -time ps -capacitance fF"
puts $channel [string trim [join $kept \n]]
close $channel

# numeric port delays, one file a corner
# Each reference register's clock arrival is folded into its port delays as
# the timer applies -reference_pin: the late arrival for -max and the early
# one for -min, added to an input delay and taken from an output delay. The
# clock then starts at 0 ps at the ports, so a timer that cannot resolve the
# register reads the same budgets.
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set references {}
foreach line $kept {
    if {[regexp $pattern $line -> command value clock options pin ports]} {
        dict set references $clock $pin 1
    } elseif {[string match "*-reference_pin*" $line]} {
        error "a port delay with a reference not in the written form: $line"
    }
}

foreach corner {slow fast} {
    set arrival {}
    set notes {}
    dict for {clock pins} $references {
        foreach pin [dict keys $pins] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
                error "no rising arrival of $clock at $pin in the $corner corner"
            }
            dict set arrival $pin min $early
            dict set arrival $pin max $late
            lappend notes [format "# %s at %s: %.4f ps late, %.4f ps early" $clock $pin $late $early]
        }
    }

    set numeric {}
    foreach line $kept {
        if {![regexp $pattern $line -> command value clock options pin ports]} {
            lappend numeric $line
            continue
        }
        if {[string match "*-max *" $options]} {
            set side max
        } elseif {[string match "*-min *" $options]} {
            set side min
        } else {
            error "a port delay with neither -max nor -min: $line"
        }
        set shift [dict get $arrival $pin $side]
        if {$command eq "set_output_delay"} {
            set shift [expr {-$shift}]
        }
        lappend numeric [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command [expr {$value + $shift}] $clock $options $ports]
    }

    set sdc [file join $output ${level}_${mode}_$corner.sdc.new]
    set channel [open $sdc w]
    puts $channel "# $top, $mode mode, $corner corner, $source"
    puts $channel "# times in ps, loads in fF"
    puts $channel "# port delays count from the clock edge at the clock port and include the"
    puts $channel "# arrival of that edge at the reference register of the port budgets:"
    puts $channel [join $notes \n]
    puts $channel "set_units -time ps -capacitance fF"
    puts $channel [string trim [join $numeric \n]]
    close $channel
}
