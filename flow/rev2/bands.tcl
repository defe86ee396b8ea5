set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bounds {name} {
    set box [[$::block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value} }
}

# band boxes, from the core and the engines
set core [$block getCoreArea]
lassign [bounds u_engine0] west row0_bottom - row0_top
lassign [bounds u_engine3] - - east
lassign [bounds u_engine4] - row1_bottom - row1_top
set box(south) [list [$core xMin] [$core yMin] [$core xMax] $row0_bottom]
set box(central) [list $west $row0_top [$core xMax] $row1_bottom]
set box(north) [list [$core xMin] $row1_top [$core xMax] [$core yMax]]
set channel_dbu [expr {round($channel * $dbu)}]
foreach index {0 1 2 3} {
    lassign [bounds u_engine$index] engine_west - engine_east
    set box(slice$index) [list [expr {$engine_west - $channel_dbu}] $row0_top $engine_east $row1_bottom]
}

# regions
proc band {name box patterns} {
    set region [odb::dbRegion_create $::block band_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region band_$name]
    set count 0
    foreach inst [$::block getInsts] {
        if {[matches [$inst getName] $patterns]} {
            $group addInst $inst
            $region addInst $inst
            incr count
        }
    }
    puts "band $name: $count cells in [lmap value $box { format %.1f [expr {double($value) / $::dbu}] }]"
    if {$count == 0} {
        error "band $name holds no cell"
    }
}
foreach name [array names band_members] {
    band $name $box($name) $band_members($name)
}
