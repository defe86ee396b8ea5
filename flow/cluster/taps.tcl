source flow/common.tcl
load_stage 2_3_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows around the engines
# Pieces narrower than row_min_width, such as the strip east of the last
# column, are dropped, since no cell of the top is placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# taps
# The cluster's rows are mostly short pieces in the channels and the west
# band, where the stock inserter puts a tap cell at both ends of every piece
# and so leaves three quarters of its cells where they serve no cell. Each
# piece here gets taps at equal steps instead, as few as keep every site
# within tap_reach of one. Rows share their wells in pairs, the n-well with
# one neighbour and the p-well with the other, so taps in every other row
# reach both wells of the rows between. A piece at the top or bottom of a
# stack has a well of its own there and keeps its taps.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
proc row_index {row} {
    expr {([[$row getBBox] yMin] - $::core_bottom) / $::row_height}
}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [row_index $row] [list [$box xMin] [$box xMax]]
}
proc covered {index low high} {
    if {![dict exists $::pieces $index]} {
        return 0
    }
    foreach piece [dict get $::pieces $index] {
        lassign $piece other_low other_high
        if {$other_low <= $low && $other_high >= $high} {
            return 1
        }
    }
    return 0
}

set tap_master [[ord::get_db] findMaster $tech(tap_cell)]
set tap_width [$tap_master getWidth]
set taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [row_index $row]
    if {$index % 2 && [covered [expr {$index - 1}] [$box xMin] [$box xMax]] && [covered [expr {$index + 1}] [$box xMin] [$box xMax]]} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set length [expr {double([$box dx]) / $dbu}]
    set count [expr {max(1, int(ceil($length / (2.0 * $tap_reach))))}]
    for {set i 0} {$i < $count} {incr i} {
        set centre [expr {[$box xMin] + round(($i + 0.5) * [$box dx] / $count)}]
        set sites [expr {round(double($centre - $tap_width / 2 - [$box xMin]) / $site_width)}]
        set sites [expr {min(max($sites, 0), ([$box dx] - $tap_width) / $site_width)}]
        set inst [odb::dbInst_create $block $tap_master TAP_[$row getName]_$i]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $sites * $site_width}] [$box yMin]
        $inst setPlacementStatus FIRM
        incr taps
    }
}
puts "taps: $taps in [llength [$block getRows]] row pieces"

save_stage 2_4_taps
