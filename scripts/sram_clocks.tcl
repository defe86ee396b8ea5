# make passes SRAM_CLOCKS, the file written.
# The clock at each SRAM of the engine against the mean register arrival at
# the slow corner, with the worst setup into its inputs and out of its read
# port, on the routed layout and its extracted parasitics (the table of the
# specification's section "SRAM clocks").
source flow/common.tcl
set corner slow

define_corners $corner
foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty -corner $corner $lib
}
read_db [file join $build_dir 6_final.odb]
set clock_tree_built 1
read_constraints
set_layers
read_spef [file join $build_dir 6_final.spef]

set registers {}
dict for {pin arrival} [clock_arrivals clk $corner] {
    if {![string match *.u_macro/* $pin]} {
        lappend registers $arrival
    }
}
if {![llength $registers]} {
    error "sram clocks: no register on clk"
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

set channel [open $::env(SRAM_CLOCKS) w]
puts $channel [format "mean register arrival %.1f ps over %d registers" $mean [llength $registers]]
puts $channel [format "%-12s %10s %10s %10s" sram "clock" "input" "read"]
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {![llength $macros]} {
    error "sram clocks: no SRAM"
}
foreach macro $macros {
    set clock_pin [get_pins $macro/clk]
    with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        error "sram clocks: no rising arrival of clk at $macro/clk"
    }
    set inputs [lmap pin [get_pins -filter "direction==input" $macro/*] {
        expr {[get_name $pin] eq "clk" ? [continue] : $pin}
    }]
    set into [lindex [find_timing_paths -path_delay max -to $inputs -group_path_count 1] 0]
    set out [lindex [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] 0]
    if {$into eq "" || $out eq ""} {
        error "sram clocks: no setup path into or out of $macro"
    }
    puts $channel [format "%-12s %+10.1f %10.1f %10.1f" [string map {.u_macro ""} $macro] [expr {$late - $mean}] \
        [sta::time_sta_ui [$into slack]] [sta::time_sta_ui [$out slack]]]
}
close $channel
