# Release 1.2's top closed hold into the engines' inputs against release
# 1.1's views, whose ingress paths held more delay than the engine's own
# budget asks for. Each input on clk may need at FF no more hold than in
# release 1.1's view, plus what the top's path to it has over its aim, and
# gets a minimum input delay to that end where it is tighter than the
# budget.

proc view_hold_requirements {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set found {}
    foreach part [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        set name [lindex [split $part \"] 0]
        set worst ""
        foreach timing [lrange [split [string map [list "timing()" \x02] $part] \x02] 1 end] {
            if {![regexp {timing_type\s*:\s*hold_rising\s*;} $timing]} {
                continue
            }
            foreach {- values} [regexp -all -inline {values\s*\(([^)]*)\)} $timing] {
                foreach value [regexp -all -inline {[-0-9.]+} $values] {
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
            }
        }
        if {$worst ne ""} {
            dict set found $name $worst
        }
    }
    return $found
}

# The delays are written to a file, which the routed repair reads again.
proc top_slacks {file} {
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set found {*}$line
        } elseif {[llength $line]} {
            error "hosting: line '$line' of $file is not understood"
        }
    }
    close $channel
    return $found
}

proc host_input_delays {hold_margin file} {
    global hosting_view hosting_top_aim hosting_guard
    set requirements [view_hold_requirements $hosting_view]
    set slacks [top_slacks $::env(TOP_HOLD)]
    set reference [get_full_name [lindex [at_mean_arrival clk] end]]
    with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $reference]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):} $text - reference_fast]} {
        error "hosting: no rising arrival of clk at $reference"
    }
    set tightened 0
    set channel [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || ![dict exists $requirements $name] || [string match *clk $name] || [string match ring_* $name]} {
            continue
        }
        if {![dict exists $slacks $name]} {
            error "hosting: no hold slack of the top into $name"
        }
        set spare [expr {max(0.0, [dict get $slacks $name] - $hosting_top_aim)}]
        set delay [expr {[dict get $requirements $name] - $reference_fast + $hold_margin + $spare - $hosting_guard}]
        if {$delay < 0} {
            puts $channel [format "set_input_delay -clock clk -reference_pin \[get_pins {%s}\] -min %.1f \[get_ports {%s}\]" $reference $delay $name]
            incr tightened
        }
    }
    close $channel
    source $file
    puts [format "hosting: %d inputs held to release 1.1's hold requirements, reference %s at %.1f ps" $tightened $reference $reference_fast]
}
