source flow/common.tcl
source flow/rev2/common.tcl
load_rev2_stage 2_6_scan_swap

buffer_ports
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_repair

save_stage 3_1_global_place
