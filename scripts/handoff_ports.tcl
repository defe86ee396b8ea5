# Worst setup and hold slack at every data port, with the constraints in SDC,
# written to PORT_SLACKS as lines of port, setup and hold, 'none' where no path
# is timed. make passes the variables of scripts/handoff_read.tcl beside them.
source scripts/handoff_read.tcl
set sdc [need_file $::env(SDC)]
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
}

set clock_ports [get_ports {clk ring_clk}]
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {$port in $clock_ports} {
        continue
    }
    set slacks {}
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || abs($slack) > 1e20} {
            lappend slacks none
        } else {
            lappend slacks [format %.3f $slack]
        }
    }
    lappend lines [list [get_full_name $port] {*}$slacks]
}
set channel [open $::env(PORT_SLACKS) w]
puts $channel [join [lsort -index 0 $lines] \n]
close $channel
puts "port slacks: [llength $lines] ports of $sdc in $::env(PORT_SLACKS)"
