# make passes ECO_START, ECO_CHANGE and ECO_NAME besides the stage variables,
# and a level's own procedures and constraints where it has any.
source flow/common.tcl
if {[info exists ::env(ECO_LEVEL_SCRIPT)] && $::env(ECO_LEVEL_SCRIPT) ne ""} {
    source $::env(ECO_LEVEL_SCRIPT)
}
source flow/eco_places.tcl
set clock_tree_built 1
set legalized 1

set extract_options {}
proc repair_routed {setup_margin hold_margin} {}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
}

read_libraries
read_db $::env(ECO_START)
set_layers
set db [ord::get_db]
set block [ord::get_db_block]

set change [exec tclsh flow/eco_change.tcl $::env(ECO_CHANGE)]
set eco_name $::env(ECO_NAME)

# start of the layout
set start_places [file join $build_dir ${eco_name}_start_places.txt]
write_places $start_places
set start_masters {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set start_wires [$net getName] [list [$wire getLength] [$wire length]]
    }
}

# fill out of the rows
# Every filler is taken out for the new cells and the repair, and put back
# under its own name where nothing stands on it now.
set fill_masters {}
foreach master $tech(fill_cells) {
    dict set fill_masters $master 1
}
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $fill_masters $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getSourceType]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fill cells taken out"

global_route -start_incremental

# nets whose pins change lose their wires
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# The database keeps the brackets of an escaped Verilog name behind a
# backslash (u_fa.landed_channel\[34\]$_DFF_P_), where the change list may
# give them bare. New cells take the escaped form, so that the netlist
# names them as synthesis did.
proc database_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    string map {\[ \\\[ \] \\\]} $name
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [database_name $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [database_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# cells whose logic is replaced
# A scan flip-flop would cut its chain, so none may be on the list.
set removed 0
foreach name [dict get $change remove] {
    set inst [eco_inst $name]
    if {[$inst findITerm SI] ne "NULL"} {
        error "eco: $name is on a scan chain and cannot be removed"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} {
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}

# new nets, cells and registers
foreach name [dict get $change nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: new net $name exists already"
    }
    odb::dbNet_create $block $name
}

set new_cells {}
set listed_masters {}
foreach cell [dict get $change add] {
    set name [database_name [dict get $cell name]]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: cell $name of [dict get $cell master] cannot be made"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set listed_masters $name [$master getName]
    dict for {pin net} [dict get $cell connections] {
        [eco_pin $inst $pin] connect [eco_net $net]
        touch [eco_net $net]
    }
    lappend new_cells $inst
}

# New registers become scan flip-flops as the scan swap makes them, and
# join the clock tree and a chain once they stand in their rows.
set twin {}
foreach {plain scan} $tech(scan_pairs) {
    dict set twin $plain $scan
}
set new_registers {}
foreach register [dict get $change registers] {
    set name [database_name [dict get $register name]]
    set master [dict get $register master]
    if {[dict get $register clock_pin] ne "CLK"} {
        error "eco: register $name is clocked on [dict get $register clock_pin]"
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {!$excluded && [dict exists $twin $master]} {
        set master [dict get $twin $master]
    }
    if {[$db findMaster $master] eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: register $name of $master cannot be made"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set listed_masters $name $master
    dict for {pin net} [dict get $register connections] {
        [eco_pin $inst $pin] connect [eco_net $net]
        touch [eco_net $net]
    }
    lappend new_cells $inst
    lappend new_registers [list $inst [dict get $register clock_source] [expr {!$excluded}]]
}

# pins that change net
foreach item [dict get $change reconnect] {
    set iterm [eco_pin [eco_inst [dict get $item inst]] [dict get $item pin]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net [dict get $item net]]
    touch [eco_net [dict get $item net]]
}

# nets left without pins go, and every other changed net needs a driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    }
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers"
    }
}
puts "eco: $removed cells removed, [llength $new_cells] cells added, [dict size $touched] nets changed"

# first places of the new cells
# Each new cell goes to the mean of the centres of its nets, counting the
# other pins that have a place. Cells that meet only new cells get theirs
# over a few rounds. Nets of more than 40 pins pull too far and are left out.
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_set {}
foreach inst $new_cells {
    dict set new_set $inst 1
}
set estimate {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 40} {
                continue
            }
            set net_x 0.0
            set net_y 0.0
            set pins 0
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $estimate $other_inst]} {
                    lassign [dict get $estimate $other_inst] x y
                } elseif {![dict exists $new_set $other_inst] && [$other_inst isPlaced]} {
                    lassign [centre $other_inst] x y
                } else {
                    continue
                }
                set net_x [expr {$net_x + $x}]
                set net_y [expr {$net_y + $y}]
                incr pins
            }
            foreach bterm [$net getBTerms] {
                lassign [centre $bterm] x y
                set net_x [expr {$net_x + $x}]
                set net_y [expr {$net_y + $y}]
                incr pins
            }
            if {$pins} {
                set sum_x [expr {$sum_x + $net_x / $pins}]
                set sum_y [expr {$sum_y + $net_y / $pins}]
                incr count
            }
        }
        if {$count} {
            dict set estimate $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

set core [$block getCoreArea]
foreach inst $new_cells {
    if {[dict exists $estimate $inst]} {
        lassign [dict get $estimate $inst] x y
    } else {
        lassign [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]] x y
        puts "eco: [$inst getName] meets no placed pin and starts at the core's centre"
    }
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
# Every start cell is made firm for the legalizer and gets its own status
# back afterwards.
proc hold_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
}
proc release_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name] && [$inst getPlacementStatus] ne [dict get $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}

hold_start_cells
detailed_placement
set largest 0.0
dict for {inst aim} $estimate {
    lassign [centre $inst] x y
    lassign $aim aim_x aim_y
    set largest [expr {max($largest, abs($x - $aim_x) + abs($y - $aim_y))}]
}
puts [format "eco: new cells legalized, largest move from their first place %.2f um" [expr {$largest / [$block getDbUnitsPerMicron]}]]

# clock leaves
# A leaf is the driver of a register's clock net. Its source is the first
# clock gate at or above it, or else the clock port, marked with a leading
# ! where the path inverts the clock.
proc clock_root {inst} {
    set inverted 0
    while 1 {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [expr {$inverted ? "!" : ""}][$inst getName]
        }
        if {[string match INV* $master] || [string match CKINV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "!" : ""}][$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [dict exists $new_set $inst] || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || [dict exists $leaves [$driver getInst]]} {
        continue
    }
    dict set leaves [$driver getInst] [clock_root [$driver getInst]]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

foreach entry $new_registers {
    lassign $entry inst source
    set source [database_name $source]
    set best ""
    dict for {leaf root} $leaves {
        if {$root eq $source && ($best eq "" || [distance $inst $leaf] < $best_distance)} {
            set best $leaf
            set best_distance [distance $inst $leaf]
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf of $source for [$inst getName]"
    }
    set net [[$best getFirstOutput] getNet]
    [$inst findITerm CLK] connect $net
    touch $net
    puts [format "eco: %s on clock leaf %s of %s, %.2f um away" [$inst getName] [$best getName] $source \
        [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# scan chains as they stand
# Each chain is traced back from its scan output, through the buffers and
# inverters that repair put on the scan path, to its scan input.
set scan_masters {}
foreach {plain scan} $tech(scan_pairs) {
    dict set scan_masters $scan 1
}
proc scan_cell {inst} {
    expr {[dict exists $::scan_masters [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $::tech(lockup_latch)}
}

# the scan cell or input port that drives a scan net, as {cell INST} or {port NAME}
proc scan_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[scan_cell $inst]} {
            return [list cell $inst]
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} {
            error "eco: scan path through [$inst getName] ([[$inst getMaster] getName])"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

proc scan_input {inst} {
    if {[$inst findITerm SI] ne "NULL"} {
        return [$inst findITerm SI]
    }
    return [$inst findITerm D]
}

# the clock port behind a register, through its clock gates
proc port_clock {inst} {
    set block [ord::get_db_block]
    set inverted 0
    while 1 {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set root [clock_root [$driver getInst]]
        if {[string index $root 0] eq "!"} {
            set inverted [expr {!$inverted}]
            set root [string range $root 1 end]
        }
        if {$root eq "" || [$block findBTerm $root] ne "NULL"} {
            return [expr {$inverted ? "!" : ""}]$root
        }
        set inst [$block findInst $root]
    }
}

set chains {}
for {set chain 0} {[$block findBTerm scan_out\[$chain\]] ne "NULL"} {incr chain} {
    set members {}
    lassign [scan_source [[$block findBTerm scan_out\[$chain\]] getNet]] kind at
    while {$kind eq "cell"} {
        set members [linsert $members 0 $at]
        lassign [scan_source [[scan_input $at] getNet]] kind at
    }
    if {$at ne "scan_in\[$chain\]" || ![llength $members]} {
        error "eco: chain $chain starts at port $at"
    }
    lappend chains $members
}

# new registers into the nearest chain of their clock
# Each goes between the two neighbouring flip-flops of one chain whose
# detour to it is shortest, taking the scan enable of the second.
set scan_nets 0
foreach entry $new_registers {
    lassign $entry inst source scanned
    if {!$scanned} {
        continue
    }
    set clock [port_clock $inst]
    set best ""
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        set flops [llength [lmap member $members { expr {[$member findITerm SI] ne "NULL" ? $member : [continue]} }]]
        if {$flops >= $scan_chain_limit} {
            continue
        }
        for {set index 1} {$index < [llength $members]} {incr index} {
            set before [lindex $members [expr {$index - 1}]]
            set after [lindex $members $index]
            if {[$before findITerm SI] eq "NULL" || [$after findITerm SI] eq "NULL"} {
                continue
            }
            set detour [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
            if {$best eq "" || $detour < $best} {
                if {[port_clock $before] ne $clock || [port_clock $after] ne $clock} {
                    continue
                }
                set best $detour
                set place [list $chain $index]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain of $clock takes [$inst getName]"
    }
    lassign $place chain index
    set after [lindex $chains $chain $index]
    set into [$after findITerm SI]
    set net [$into getNet]
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect [[$after findITerm SE] getNet]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${eco_name}_scan_q_[incr scan_nets]]
    }
    $into disconnect
    $into connect [$output getNet]
    touch $net
    touch [$output getNet]
    touch [[$after findITerm SE] getNet]
    lset chains $chain [linsert [lindex $chains $chain] $index $inst]
    puts "eco: [$inst getName] in chain $chain before [$after getName]"
}

# chain report in the form of the scan stitch
set report [open [file join $report_dir scan_chains.txt] w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set flops [lmap member $members { expr {[$member findITerm SI] ne "NULL" ? $member : [continue]} }]
    set latches [expr {[llength $members] - [llength $flops]}]
    if {[llength $flops] > $scan_chain_limit} {
        error "eco: chain $chain has [llength $flops] flip-flops, over the limit of $scan_chain_limit"
    }
    puts $report "chain $chain: [llength $flops] flip-flops, $latches lockup latches, scan_in\[$chain\]  [[lindex $members 0] getName] ... [[lindex $members end] getName] scan_out\[$chain\]"
}
close $report
global_connect

# new routes for the changed nets
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
write_db [file join $build_dir ${eco_name}_1_place.odb]

# timing of the changed netlist
# The constraints are read only now, since they list the scan inputs of the
# flip-flops, new ones included.
read_constraints
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
    source $::env(ECO_EXTRA_SDC)
}

# detailed route around the wires that stay
# A route on a routed block can stop on a pin without access (DRT-1231) on a
# net that the change did not touch. The wires of the nets that the message
# names are then taken out too, and the route is run again.
set bottom_layer [lindex $tech(signal_layers) 0]
set top_layer [lindex $tech(signal_layers) end]
for {set attempt 1} {[catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc [file join $report_dir 6_final_router.rpt] -verbose 1} message]} {incr attempt} {
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend stuck $net
        }
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $stuck]} {
        error $message
    }
    foreach net $stuck {
        odb::dbWire_destroy [$net getWire]
        touch $net
    }
    puts "eco: route stopped on DRT-1231, wires of [llength $stuck] more nets taken out"
}

# setup and hold on extracted wires, with the start cells held in place
hold_start_cells
repair_routed $routed_setup_margin 5
release_start_cells
write_db [file join $build_dir ${eco_name}_2_route.odb]

# fill back in
# A filler of the start returns where no new or resized cell covers it, and
# the gaps left beside the new cells get fillers of their own.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set covered {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend covered $y [list [$box xMin] [$box xMax]]
    }
}
set fill_removed {}
foreach filler $fillers {
    lassign $filler name master x y orient source
    set master [$db findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            lassign $span left_edge right_edge
            if {$left_edge < $right && $x < $right_edge} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        lappend fill_removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType $source
}
filler_placement -prefix ${eco_name}_fill_ $tech(fill_cells)
global_connect
check_placement

set channel [open [file join $report_dir 6_final_fill_removed.txt] w]
puts $channel [join $fill_removed \n]
close $channel

# no start cell may have moved
set moved [moved_cells $start_places]
if {[llength $moved]} {
    error "ECO PLACEMENT FAIL: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# design rules and antennas with the fill in
set drc_report [file join $report_dir 6_final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $report_dir 6_final_antenna.rpt]]
set channel [open [file join $report_dir 6_final_summary.rpt] w]
puts $channel "drc violations $violations"
puts $channel "antenna violations $antennas"
close $channel

# changes against the start
set added 0
set resized 0
set new_resized 0
set fill_added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_masters $name]} {
        incr resized [expr {[dict get $start_masters $name] ne $master}]
    } elseif {[dict exists $fill_masters $master]} {
        incr fill_added
    } else {
        incr added
        if {[dict exists $listed_masters $name] && [dict get $listed_masters $name] ne $master} {
            incr new_resized
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set shape [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire length]]}]
    set name [$net getName]
    if {$shape ne "" && (![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shape)} {
        incr rerouted
    }
}
set channel [open [file join $report_dir 6_final_eco.rpt] w]
puts $channel "cells removed $removed"
puts $channel "cells added $added"
puts $channel "cells resized $resized"
puts $channel "new cells resized $new_resized"
puts $channel "cells moved [llength $moved]"
puts $channel "fill removed [llength $fill_removed]"
puts $channel "fill added $fill_added"
puts $channel "nets rerouted $rerouted"
close $channel

# database, DEF and netlist ahead of extraction, which drops the router's patches
check_stage 6_final
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [concat [list $tech(tap_cell)] $tech(fill_cells)] [file join $build_dir 6_final.v]

# parasitics
# One rules file serves both corners, read for each corner on its own as
# the release's final stage does.
extract_parasitics -ext_model_file $tech(rcx_rules) {*}$extract_options
set spef [file join $build_dir 6_final.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# setup and hold at both corners
set channel [open [file join $report_dir 6_final_corners.rpt] w]
foreach scene {slow fast} {
    puts $channel [format "%-4s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $channel
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    > [file join $report_dir 6_final_worst_hold_fast.rpt]
report_checks -path_delay min -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    > [file join $report_dir 6_final_worst_hold_slow.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 6_final_limits.rpt]

proc estimate_parasitics {args} {}
report_stage 6_final
