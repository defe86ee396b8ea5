source flow/common.tcl
source flow/engine_rev2/common.tcl

read_libraries
read_physical
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints

# release 1.0's die, core, rows, tracks and pins
# Its cells and nets are left out of the copy, since the netlist differs.
set channel [open $::env(RELEASE_FLOORPLAN)]
set text [read $channel]
close $channel
foreach section {COMPONENTS NETS SPECIALNETS} {
    regsub "\n$section \[0-9\]+ ;.*?\nEND $section\n" $text "\n" text
}
set copy [file join $build_dir release_floorplan.def]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
read_def -floorplan_initialize $copy
set_layers

save_stage 2_1_floorplan
