# Usage: tclsh flow/eco_change.tcl CHANGE.json
# The change list as one Tcl dict on standard output, for the router, whose
# Tcl has no JSON reader.
package require json
set channel [open [lindex $argv 0]]
set change [json::json2dict [read $channel]]
close $channel
foreach key {remove nets add registers reconnect} {
    if {![dict exists $change $key]} {
        puts stderr "eco change: [lindex $argv 0] has no list $key"
        exit 1
    }
}
puts $change
