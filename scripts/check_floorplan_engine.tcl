# engine: the macro columns and pair, and the pins between them

set top_signal_layer M5
set supply_pin_layers {M5}
set utilization_ceiling 0.56

proc block_chain_length {inst index} {
    error "the engine holds no hardened block"
}

# outline at the planned utilization, from the first synthesis
if {![info exists outline_file]} {
    set outline_file [file join $build_dir outline.txt]
}
set channel [open $outline_file]
set planned [regexp -inline {utilization ([0-9.]+)} [read $channel]]
close $channel
if {abs([lindex $planned 1] - $utilization) > 0.005} {
    fail utilization "the outline was set at utilization [lindex $planned 1], not $utilization"
}

# west column, pins east
lassign [macro u_chan_hi] - orientation left bottom right chan_hi_top
if {$orientation ne "MY" || ![near $left $core_left] || ![near $bottom $core_bottom]} {
    fail macros "u_chan_hi is not at the south end of the west column facing east ($orientation at $left $bottom)"
}
lassign [macro u_chan_lo] - orientation left chan_lo_bottom
if {$orientation ne "MY" || ![near $left $core_left] || ![near [expr {$chan_lo_bottom - $chan_hi_top}] $clock_gap]} {
    fail macros "u_chan_lo does not stand $clock_gap um above u_chan_hi facing east ($orientation at $left $chan_lo_bottom)"
}
lassign [macro u_dec_out] - orientation left - - top
if {$orientation ne "MY" || ![near $left $core_left] || ![near $top $core_top]} {
    fail macros "u_dec_out is not at the north end of the west column facing east ($orientation at $left, top $top)"
}
set column_east [expr {[lindex [macro u_chan_hi] 4]}]

# east column, pins west
lassign [macro u_edge0_hi] - orientation - bottom right
if {$orientation ne "R0" || ![near $right $core_right] || ![near $bottom $core_bottom]} {
    fail macros "u_edge0_hi is not at the south end of the east column facing west ($orientation, right $right)"
}
lassign [macro u_edge1_hi] - orientation east_column - right top
if {$orientation ne "R0" || ![near $right $core_right] || ![near $top $core_top]} {
    fail macros "u_edge1_hi is not at the north end of the east column facing west ($orientation, right $right)"
}

# back-to-back pair at the south
lassign [macro u_dec_flip] - orientation pair_west bottom pair_middle
if {$orientation ne "R0" || ![near $pair_west [expr {$core_left + $pair_offset}]] || ![near $bottom $core_bottom]} {
    fail macros "u_dec_flip is not in the pair $pair_offset um from the west edge facing west ($orientation at $pair_west $bottom)"
}
lassign [macro u_dec_fa] - orientation left
if {$orientation ne "R0" || ![near $left $pair_west]} {
    fail macros "u_dec_fa is not above u_dec_flip facing west ($orientation at $left)"
}
foreach name {u_edge0_lo u_edge1_lo} {
    lassign [macro $name] - orientation left
    if {$orientation ne "MY" || ![near $left $pair_middle]} {
        fail macros "$name is not back to back with the decision memories facing east ($orientation at $left)"
    }
}

set pin_regions [list \
    {cw_*} south $column_east $pair_west \
    {res_*} north $column_east $east_column \
    {clk rst_n ring_* scan_*} west $chan_hi_top $chan_lo_bottom]
