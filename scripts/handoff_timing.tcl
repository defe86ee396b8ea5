source scripts/handoff_read.tcl

# constraints of the corner
set sdc [need_file [file join $handoff constraints ${level}_${mode}_$corner.sdc]]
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
