# make passes TECH, LEVEL, MODE, CORNER, HANDOFF, REPORT_DIR and, for the
# cluster, BLOCK_HANDOFF, the engine's hand-off folder.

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

# constraints
set sdc [need_file [file join $handoff constraints ${level}_$mode.sdc]]
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
}

# Timing is brought up to date first, so that the timer's notes go to the log
# and the file holds what check_setup finds alone.
worst_slack -max
set setup_file [file join $report_dir check_setup_${level}_${mode}_$corner.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_file
if {[file size $setup_file] > 0} {
    fail "check_setup finds unconstrained endpoints, unclocked registers or loops, see $setup_file"
}

# Worst setup and hold path, with its group read from the report. A latch
# that borrows shows no slack at its input, so its slack against the opening
# edge is given beside the borrowed time.
set report [file join $report_dir ${level}_${mode}_$corner.rpt]
file delete $report
set negative {}
foreach {kind delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        fail "no $kind path is timed"
    }
    set slack [get_property $worst slack]
    if {$slack == 0} {
        set slack 0.0
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set latch [$worst is_latch_check]

    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1
    set text [sta::redirect_string_end]
    set channel [open $report a]
    puts $channel $text
    close $channel
    set first [lindex [regexp -all -inline -indices -line {^Startpoint: } $text] 1 0]
    if {$first ne ""} {
        set text [string range $text 0 $first-1]
    }
    if {![regexp -line {^Path Group: (.+)$} $text -> group]} {
        fail "the $kind report names no path group"
    }

    set line [format "%-5s %+8.1f ps  %s -> %s (%s)" $kind $slack $start $end $group]
    if {$kind eq "setup" && $latch} {
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint} $text -> borrowed]} {
            fail "the worst setup path ends at a latch, and its report gives no borrowed time"
        }
        append line [format ", latch borrows %.1f ps, %+.1f ps at its opening edge" $borrowed [expr {$slack - $borrowed}]]
    }
    puts $line
    if {$slack < 0} {
        lappend negative [format "%s %.1f ps" $kind $slack]
    }
}

if {[llength $negative]} {
    fail "negative slack in $mode at the $corner corner: [join $negative {, }] (paths in $report)"
}
puts "HANDOFF TIMING PASS: $level, $mode at the $corner corner"
