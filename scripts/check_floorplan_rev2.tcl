# revised top: the cluster's targets, with release 1.1's engines and the top's register bands
source scripts/check_floorplan_cluster.tcl

# an engine chain's length from the report beside the engine views that the level reads
proc block_chain_length {inst index} {
    set report [file join [file dirname $::env(BLOCK_DIR)] reports scan_chains.txt]
    if {![file readable $report]} {
        fail chains "$report is missing"
        return 0
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp "chain $index: (\\d+) flip-flops" $text -> count]} {
        fail chains "$report names no chain $index"
        return 0
    }
    return $count
}

# bands: the south band below the engines, the central channel between the
# rows and the north band above them, each over the core's width
lassign [macro u_engine0] - - west - - row0_top
lassign [macro u_engine4] - - - row1_bottom
set band_boxes [dict create \
    south [list $core_left $core_bottom $core_right $row0_bottom] \
    central [list $west $row0_top $core_right $row1_bottom] \
    north [list $core_left $row1_top $core_right $core_top]]
foreach name [lsort [array names band_members]] {
    if {![dict exists $band_boxes $name]} {
        fail bands "the settings name a band $name that the floorplan does not have"
        continue
    }
    lassign [dict get $band_boxes $name] low_x low_y high_x high_y
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
        set instance_name [string map {\\ {}} [$inst getName]]
        set matched 0
        foreach pattern $band_members($name) {
            if {[string match $pattern $instance_name]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            continue
        }
        incr members
        set box [$inst getBBox]
        if {[microns [$box xMin]] < $low_x - 0.01 || [microns [$box yMin]] < $low_y - 0.01 ||
            [microns [$box xMax]] > $high_x + 0.01 || [microns [$box yMax]] > $high_y + 0.01} {
            if {[incr outside] <= 5} {
                fail bands [format "%s at %.2f %.2f lies outside the %s band" $instance_name \
                    [microns [$box xMin]] [microns [$box yMin]] $name]
            }
        }
    }
    puts [format "band %s: %d cells, %d outside %.1f %.1f %.1f %.1f" $name $members $outside $low_x $low_y $high_x $high_y]
    if {$members == 0} {
        fail bands "band $name holds no cell"
    }
}
