# Places of every cell of a layout, one Tcl list a line, and the cells of
# such a list that stand elsewhere, or turned, in the loaded layout.

proc write_places {file} {
    set channel [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $channel [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $channel
}

# start cells that are gone count as removed, not as moved
proc moved_cells {file} {
    set block [ord::get_db_block]
    set moved {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set place [list {*}[$inst getLocation] [$inst getOrient]]
        if {$place ne [list $x $y $orient]} {
            lappend moved [list $name [list $x $y $orient] $place]
        }
    }
    close $channel
    return $moved
}
