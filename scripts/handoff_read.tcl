# Netlist, parasitics and views of one hand-off folder at one corner. make
# passes TECH, LEVEL, MODE, CORNER, HANDOFF, REPORT_DIR and, for the cluster,
# BLOCK_HANDOFF, the engine's hand-off folder.

proc fail {text} {
    puts "HANDOFF TIMING FAIL: $text"
    exit 1
}
proc need_file {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    return $path
}

source $::env(TECH)
set_thread_count 4
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set top ldpc_$level
set blocks {}
if {[info exists ::env(BLOCK_HANDOFF)] && $::env(BLOCK_HANDOFF) ne ""} {
    set blocks [list $::env(BLOCK_HANDOFF)]
}
if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
}

# physical views, which the netlist must link against
read_lef [need_file $tech(tech_lef)]
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef [need_file $lef]
}
foreach dir $blocks {
    read_lef [need_file [file join $dir ldpc_engine.lef]]
}

# timing views of one corner
foreach lib [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty [need_file $lib]
}
foreach dir $blocks {
    read_liberty [need_file [file join $dir ldpc_engine_$corner.lib]]
}

# netlist and parasitics
read_verilog [need_file [file join $handoff $top.v]]
if {[catch {link_design $top} message]} {
    fail "$top does not link: $message"
}
set spef [need_file [file join $handoff $top.spef]]
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    fail "$spef does not read: $message"
}
set problems [lsearch -all -inline -regexp [split $text \n] {^\[?(WARNING|ERROR|Warning|Error)}]
if {[llength $problems]} {
    fail "$spef does not fit the netlist: [lindex $problems 0]"
}

# Drivers without parasitics count only where the net has a load: the kit's
# full adders drive an output that the netlist leaves open.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set open_outputs 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        fail "report_parasitic_annotation names $name, which is not in the design"
    }
    if {[llength [lsearch -all -inline [lmap edge [get_timing_edges -from $driver] { get_property $edge full_name }] "* wire"]]} {
        lappend unannotated $name
    } else {
        incr open_outputs
    }
}
puts "parasitics: [llength $unannotated] loaded nets without parasitics, $open_outputs open driver outputs left out"
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
}
