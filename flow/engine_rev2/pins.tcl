source flow/common.tcl
source flow/engine_rev2/common.tcl
load_stage 2_2_macros

# The pins came with release 1.0's floorplan.
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage 2_3_pins
