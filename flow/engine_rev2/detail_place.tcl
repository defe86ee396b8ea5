source flow/common.tcl
source flow/engine_rev2/common.tcl
load_rev2_stage 3_2_scan_stitch

# repair buffers of the global placement
# Its repair ran while the cells were still heaped, and left wide buses
# buffered for setup that the settled placement may meet without them. They
# are taken out, and the nets repaired again from where their ends stand.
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
