# revised top: the cluster's targets, with release 1.1's engines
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
