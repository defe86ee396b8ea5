# make passes CORNER.
# Views of the routed level for the level above, one corner a session, since
# with several corners loaded every view gets the slow clock-to-output. The
# constraints are read without their port drivers, which the model would
# otherwise count into every arc.
source flow/common.tcl
set corner $::env(CORNER)
set output [file join $build_dir handoff]
file mkdir $output

define_corners $corner
foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty -corner $corner $lib
}
foreach dir [block_views] {
    foreach lib [glob -directory $dir *_$corner.lib] {
        read_liberty -corner $corner $lib
    }
}
read_db [file join $build_dir 6_final.odb]
set clock_tree_built 1
set port_drivers 0
read_constraints
set_layers
read_spef [file join $build_dir 6_final.spef]
report_checks -path_delay min_max -group_path_count 1 -digits 1 > [file join $output ${top}_$corner.rpt]

# clock insertion inside the block, for the tree above it
set channel [open [file join $output ${top}_${corner}_clock.txt] w]
foreach clock {clk ring_clk} {
    set arrivals [dict values [clock_arrivals $clock $corner]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%s pins %d mean %.1f min %.1f max %.1f" $clock [llength $arrivals] $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $channel

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top [file join $output ${top}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $output $top.lef]
}
