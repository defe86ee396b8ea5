source flow/common.tcl
source flow/rev2/common.tcl
load_rev2_stage 3_2_scan_stitch

# lockup latches
# Each latch stands beside the flip-flop that launches into it, so that the
# half cycle up to its opening edge holds no long wire.
set block [ord::get_db_block]
foreach name {scan_lockup_ring scan_lockup_core} {
    set latch [$block findInst $name]
    set driver ""
    foreach iterm [[[$latch findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "$name has no driver"
    }
    $latch setLocation {*}[$driver getLocation]
    puts "$name beside [$driver getName]"
}

# repair buffers of the global placement
# Its repair ran while the cells were still heaped, and left the buses
# buffered for setup that the settled placement meets by far. They are taken
# out, and the buses repaired again from where their ends stand.
if {$place_rebuffer} {
    set buffers [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^(rebuffer|load_slew|split|wire|max_length)\d+$} [$inst getName]] ? [$inst getName] : [continue]}
    }]
    puts "buffers of the global placement taken out: [llength $buffers]"
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $placed_setup_margin
detailed_placement
check_placement
set legalized 1

save_stage 3_3_detail_place
