source flow/common.tcl
source flow/engine_rev2/common.tcl
load_rev2_stage 2_6_scan_swap

buffer_ports
global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
