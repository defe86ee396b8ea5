# port references
# Sign-off times each corner in a session of its own, and counts the ports'
# delays from the register nearest that corner's mean clock arrival. The flow
# times both corners at once, so it takes the register nearest the slow
# corner's mean for the setup delays and the one nearest the fast corner's for
# the hold delays. One register for both had been 28 ps off the slow mean,
# which the flow then took for setup slack on the ingress pins.
proc register_nearest_mean {clock scene} {
    set head "($clock ^) r "
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend arrivals $pin [expr {($early + $late) / 2}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest ""
    foreach {pin time} $arrivals {
        if {$nearest eq "" || abs($time - $mean) < $distance} {
            set nearest $pin
            set distance [expr {abs($time - $mean)}]
        }
    }
    return $nearest
}
proc flow_port_references {} {
    global port_reference
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {"slow" ni $scenes || "fast" ni $scenes} {
        return
    }
    set_propagated_clock [all_clocks]
    foreach clock {clk ring_clk} {
        foreach {side scene} {max slow min fast} {
            set port_reference($clock,$side) [list -clock $clock -reference_pin [register_nearest_mean $clock $scene]]
        }
    }
}

source constraints/cluster.sdc

# scan enable in the flow
# The flow leaves scan_en free, so that the shift paths get hold repair, and
# times its tree against the 10 ns shift period at which the tester moves it.
# The sign-off modes hold it constant instead.
set_max_delay 10000 -from [get_ports scan_en]

# Scan inputs of the flip-flops and of the engines' chains change only while
# shifting, so the flow times the paths into them against the shift period
# too. Before the scan cells are in, only the engines' inputs are listed.
set scan_inputs [get_pins -quiet {*/SI u_engine*/scan_in[*]}]
if {[llength $scan_inputs]} {
    set_max_delay 10000 -to $scan_inputs
}
