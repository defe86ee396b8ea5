# make passes TOP_HOLD, the file written.
# Hold slack at FF into each engine input of release 1.2's routed top with
# release 1.1's engine views, the least over the eight engines, from the
# extracted parasitics.
source flow/common.tcl
set corner fast

define_corners $corner
foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty -corner $corner $lib
}
foreach lib [glob -directory $::env(BLOCK_DIR) *_$corner.lib] {
    read_liberty -corner $corner $lib
}
read_db [file join $build_dir 6_final.odb]
set clock_tree_built 1
read_constraints
set_layers
read_spef [file join $build_dir 6_final.spef]

set least {}
foreach path_end [find_timing_paths -path_delay min -to [get_pins -filter "direction==input" u_engine*/*] \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set name [lindex [split $pin /] end]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $least $name] || $slack < [dict get $least $name]} {
        dict set least $name $slack
    }
}
if {![dict size $least]} {
    error "no hold path into an engine input"
}
set channel [open $::env(TOP_HOLD) w]
dict for {name slack} $least {
    puts $channel [format "%s %.2f" $name $slack]
}
close $channel
puts "top hold: [dict size $least] engine inputs, least slack [tcl::mathfunc::min {*}[dict values $least]] ps"
