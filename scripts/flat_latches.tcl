# make passes what flat_timing.tcl takes, which reads the flat view here.
set check "FLAT LATCHES"
set flat_view_only 1
source scripts/flat_timing.tcl

# A latch that borrows has no slack at its input, so a path that needs the
# borrowed time reads +0.0 ps in the slack check. Every latch of the hierarchy
# is therefore read here, and any borrowed time fails.
set latch_cells [get_cells -hierarchical -quiet -filter "ref_name == $tech(lockup_latch)" *]
set data_pins [all_registers -level_sensitive -data_pins]
if {[llength $data_pins] != [llength $latch_cells]} {
    fail "the timer finds [llength $data_pins] latch data pins for [llength $latch_cells] cells of $tech(lockup_latch)"
}

set borrowing {}
puts [format "%-40s %12s %12s  %s" latch "slack (ps)" "borrowed" from]
foreach pin [lsort [lmap pin $data_pins { get_full_name $pin }]] {
    set worst [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1]
    if {![llength $worst]} {
        fail "no setup path ends at $pin"
    }
    if {![[lindex $worst 0] is_latch_check]} {
        fail "the setup path to $pin is not timed as a latch check"
    }
    sta::redirect_string_begin
    report_checks -path_delay max -to [get_pins $pin] -group_path_count 1 -format full -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint} $text -> borrowed]} {
        fail "the report of the path to $pin gives no borrowed time"
    }
    set start [get_full_name [get_property $worst startpoint]]
    puts [format "%-40s %12.1f %12.1f  %s" $pin [get_property $worst slack] $borrowed $start]
    if {$borrowed > 0.0} {
        lappend borrowing [format "%s borrows %.1f ps from %s" $pin $borrowed $start]
    }
}

if {[llength $borrowing]} {
    fail "[join $borrowing {, }] in $mode at the $corner corner"
}
puts "FLAT LATCHES PASS: $mode at the $corner corner, [llength $data_pins] latches, none borrows"
