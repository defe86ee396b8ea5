# Usage: tclsh scripts/compare_ports.tcl LIMIT REFERENCE NUMERIC
# Both files are written by scripts/handoff_ports.tcl. Every port must carry
# the same setup and hold slack in both, within LIMIT ps, and be timed in both
# or in neither.
lassign $argv limit reference numeric
proc read_slacks {path} {
    set slacks {}
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line port setup hold
        dict set slacks $port [list $setup $hold]
    }
    close $channel
    return $slacks
}
set before [read_slacks $reference]
set after [read_slacks $numeric]

set misses {}
set worst {0 {}}
set compared 0
if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    lappend misses "the two files name different ports"
}
dict for {port pair} $before {
    if {![dict exists $after $port]} {
        continue
    }
    foreach kind {setup hold} old $pair new [dict get $after $port] {
        if {$old eq "none" || $new eq "none"} {
            if {$old ne $new} {
                lappend misses "$port $kind: $old against $new"
            }
            continue
        }
        incr compared
        set gap [expr {abs($new - $old)}]
        if {$gap > [lindex $worst 0]} {
            set worst [list $gap "$port $kind"]
        }
        if {$gap > $limit} {
            lappend misses [format "%s %s: %+.3f against %+.3f ps" $port $kind $old $new]
        }
    }
}

puts [format "%d slacks compared, largest difference %.3f ps (%s)" $compared {*}$worst]
if {[llength $misses]} {
    puts "PORT SLACKS FAIL: [llength $misses] differ by more than $limit ps or in being timed, such as [lindex $misses 0]"
    exit 1
}
puts "PORT SLACKS PASS: $numeric gives the slacks of $reference within $limit ps"
