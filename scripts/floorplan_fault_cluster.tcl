# make passes FAULT_DB and FAULT_OUT.
#
# deliberate test fault: a copy of the placed top for the floorplan check to
# reject, with u_engine5 mirrored and res_tvalid moved to the south edge.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set engine [$block findInst u_engine5]
$engine setPlacementStatus PLACED
$engine setOrient MX
$engine setPlacementStatus FIRM

foreach pin [[$block findBTerm res_tvalid] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
}

write_db $::env(FAULT_OUT)
