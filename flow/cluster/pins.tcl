source flow/common.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
proc bounds {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
lassign [bounds u_engine0] row_west row0_bottom - row0_top
lassign [bounds u_engine3] - - row_east
lassign [bounds u_engine4] - row1_bottom - row1_top

# The clock enters at the middle of the south edge, below the middle
# vertical channel that carries it to the root of the tree.
lassign [bounds u_engine1] - - middle_west
lassign [bounds u_engine2] middle_east
set clock_x [expr {($middle_west + $middle_east) / 2}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$clock_x - 1}]-[expr {$clock_x + 1}]

# ingress on the south edge, egress on the north edge, both over the rows
set_io_pin_constraint -pin_names [port_names {cw_*}] -region bottom:$row_west-$row_east
set_io_pin_constraint -pin_names [port_names {res_*}] -region top:$row_west-$row_east

# resets, ring and scan on the west edge
set_io_pin_constraint -pin_names [port_names {rst_n ring_* scan_*}] -region left:$row0_bottom-$row1_top

place_pins -hor_layers [lindex $tech(pin_layers) 0] -ver_layers [lindex $tech(pin_layers) 1] -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
