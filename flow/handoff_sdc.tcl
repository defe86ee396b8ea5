# make passes MODE.
# The mode's constraints as the integrator's timer reads them: the committed
# file is run once on the routed level with its parasitics, so that the port
# references are the registers nearest the mean clock arrival at the slow and
# fast corners, and the result is written back as plain commands.
source flow/common.tcl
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

set sdc [file join $output ${level}_$mode.sdc.new]
set channel [open $sdc w]
puts $channel "# $top, $mode mode, written from constraints/${level}_$mode.sdc on the routed level"
puts $channel "# times in ps, loads in fF"
puts $channel "set_units -time ps -capacitance fF"
puts $channel [string trim [join $kept \n]]
close $channel
