source flow/common.tcl
load_stage 3_2_scan_stitch

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $placed_setup_margin
detailed_placement
check_placement
set legalized 1

save_stage 3_3_detail_place
