source flow/common.tcl
source flow/rev2/common.tcl
load_rev2_stage 3_3_detail_place
router_hook NOISE
set legalized 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
    expr {double($value) / $::dbu}
}

proc bounds {name} {
    set box [[$::block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { micron $value }
}

proc centre {object} {
    set box [$object getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree's own nets keep twice the usual space to their neighbours, which
# narrows the spread between their early and late delays.
create_ndr -name clock_tree -spacing [list M6:M7 *2]

# buffer or inverter at a place, fed by a net, driving a new net
# A net never takes the name of an instance, since parasitics readers then
# take the net's nodes for the instance's pins.
proc tree_buffer {name cell x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    assign_ndr -ndr clock_tree -net [$output getName]
    return $output
}

# The H-tree is built of inverters, which at the slow corner take about 20 ps
# a stage against 30 for the largest buffers. Every way from the port passes
# eight of them to an engine pin and six to a group's feed.
set trunk_cell [lindex $tech(clock_inverters) end]
set pin_cell [lindex $tech(clock_inverters) 0]
set tap_cell [lindex $tech(clock_buffers) 2]
set feed_cell $tap_cell
set delay_cell [lindex $tech(clock_buffers) 0]

# geometry
# Each engine's clock pin is at mid-height of its west edge. Each column of
# two engines has a node in the central channel, in the channel west of the
# column (the west band for u_engine0), at the height halfway between the
# column's two pins.
lassign [centre [lindex [[$block findBTerm clk] getBPins] 0]] port_x
lassign [bounds u_engine0] - row0_bottom
lassign [bounds u_engine4] - - - row1_top
set core_bottom [micron [[$block getCoreArea] yMin]]
lassign [centre [[$block findInst u_engine0] findITerm clk]] - pin_south
lassign [centre [[$block findInst u_engine4] findITerm clk]] - pin_north
set centre_y [expr {($pin_south + $pin_north) / 2}]
set columns {}
foreach index {0 1 2 3} {
    lassign [bounds u_engine$index] west
    lappend columns [expr {$west - $channel / 2}]
}

# sinks off the port
set clock_net [$block findNet clk]
set engine_pins {}
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict set engine_pins [$inst getName] $iterm
    } else {
        lappend registers $iterm
    }
    $iterm disconnect
}

# trunk and H-tree
# The trunk runs from the port up the middle vertical channel to the central
# channel and along it to the root. From the root the tree splits twice along
# the central channel, so all four column nodes lie equally far from it, and
# each column node sends one arm up and one down to the engine pins. Every
# inverter drives one wire of at most about 95 um, and a node that splits has
# one inverter for each way, since one inverter driving both arms slowed the
# edge enough to cost the next stage 20 ps. An inverter beside each engine
# pin ends the arm, so that the tree's long wires reach no clock pin and stay
# on the clock layers.
set band_y [expr {($core_bottom + $row0_bottom) / 2}]
set port_net [tree_buffer clk_trunk_port $trunk_cell $port_x $band_y $clock_net]
set channel_net [tree_buffer clk_trunk_channel $trunk_cell $port_x [expr {($band_y + $centre_y) / 2}] $port_net]
set net $channel_net
set trunk [tree_buffer clk_trunk_centre $trunk_cell $port_x $centre_y $net]
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set column_nets {}
foreach side {0 1} {
    set west [lindex $columns [expr {2 * $side}]]
    set east [lindex $columns [expr {2 * $side + 1}]]
    set branch_x [expr {($west + $east) / 2}]
    set net [tree_buffer clk_root_$side $trunk_cell $root_x $centre_y $trunk]
    set net [tree_buffer clk_repeater_$side $trunk_cell [expr {($root_x + $branch_x) / 2}] $centre_y $net]
    lappend column_nets [tree_buffer clk_branch_${side}_west $trunk_cell $branch_x $centre_y $net]
    lappend column_nets [tree_buffer clk_branch_${side}_east $trunk_cell $branch_x $centre_y $net]
}

# engine pins
dict for {name iterm} $engine_pins {
    regexp {u_engine([0-7])} $name -> index
    set column [expr {$index % 4}]
    set y [expr {$index < 4 ? $pin_south : $pin_north}]
    set net [tree_buffer clk_column_$index $trunk_cell [lindex $columns $column] $centre_y [lindex $column_nets $column]]
    $iterm connect [tree_buffer clk_pin_$index $pin_cell [lindex $columns $column] $y $net]
}

# top registers
# The top's registers hang on one hub on the trunk at the crossing of the
# middle and central channels, so that any two of them share the clock's way
# up to the hub and differ only on their group's feed and tree. The port
# budgets are measured from one register's clock, and every picosecond that
# two registers do not share shows up twice, early and late, in the port
# paths' setup and hold. The registers are grouped by nearest column and by
# height: below the south pins, between the pin rows, above the north pins.
# Each group has a tap at the register nearest its centre, fed from the hub
# through a trim line, a feed buffer and repeaters along the channels, and
# the tree builder makes the group's own tree below the tap. A common delay
# line ahead of the hub brings the latest group to the engines' registers.
set groups {}
foreach iterm $registers {
    lassign [centre [$iterm getInst]] x y
    set column 0
    foreach index {1 2 3} {
        if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $column])} {
            set column $index
        }
    }
    if {$y < $pin_south} {
        set zone south
    } elseif {$y > $pin_north} {
        set zone north
    } else {
        set zone middle
    }
    dict lappend groups ${zone}_$column $iterm
}

# chain of buffers from a place to another along the channels, a buffer at
# the start and one each repeat length, ending on the net that reaches the end
proc feed_route {name input x0 y0 x1 y1 vertical_first} {
    if {$vertical_first} {
        set corners [list $x0 $y0 $x0 $y1 $x1 $y1]
    } else {
        set corners [list $x0 $y0 $x1 $y0 $x1 $y1]
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::repeat_length)))}]
    set net $input
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$length * $i / $count}]
        lassign $corners ax ay bx by cx cy
        set first [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$along <= $first} {
            set share [expr {$first > 0 ? $along / $first : 0}]
            set x [expr {$ax + ($bx - $ax) * $share}]
            set y [expr {$ay + ($by - $ay) * $share}]
        } else {
            set second [expr {abs($cx - $bx) + abs($cy - $by)}]
            set share [expr {($along - $first) / $second}]
            set x [expr {$bx + ($cx - $bx) * $share}]
            set y [expr {$by + ($cy - $by) * $share}]
        }
        set net [tree_buffer ${name}_$i $::tap_cell $x $y $net]
    }
    return $net
}

# hubs
# A hub on the trunk gives the groups behind it a long common way, which
# suits paths among the top's registers. The south hub halfway up the trunk
# is the release's, for the ingress pins: more of its way is cells, so its
# clock comes a little later at the slow corner and earlier at the fast one,
# which is the side on which their setup and hold lie.
set hub_place(centre) [list $port_x $centre_y]
set hub_source(centre) $trunk
set hub_cell(centre) $trunk_cell
set hub_place(south) [list $port_x [expr {($band_y + $centre_y) / 2}]]
set hub_source(south) $channel_net
set hub_cell(south) $tap_cell
set group_hub {}
dict for {group iterms} $groups {
    foreach {pattern hub} $group_hubs {
        if {[string match $pattern $group]} {
            break
        }
    }
    dict set group_hub $group $hub
}
set hubs [lsort -unique [dict values $group_hub]]
set heads {}
foreach hub $hubs {
    lassign $hub_place($hub) x y
    set hub_net($hub) [tree_buffer clk_hub_$hub $hub_cell($hub) $x $y $hub_source($hub)]
    dict set heads common_$hub [list $hub_source($hub) [[$block findInst clk_hub_$hub] findITerm A] {} $x $y]
}
dict for {group iterms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $iterms]}]
    set mean_y [expr {$sum_y / [llength $iterms]}]
    set nearest ""
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            lassign [list $x $y] tap_x tap_y
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    set hub [dict get $group_hub $group]
    lassign $hub_place($hub) hub_x hub_y
    set in_band [expr {$tap_y < $row0_bottom || $tap_y > $row1_top}]
    set feed [feed_route clk_feed_$group $hub_net($hub) $hub_x $hub_y $tap_x $tap_y $in_band]
    set tap [tree_buffer clk_tap_$group $tap_cell $tap_x $tap_y $feed]
    foreach iterm $iterms {
        $iterm connect $tap
    }
    dict set heads $group [list $hub_net($hub) [[$block findInst clk_feed_${group}_0] findITerm A] {} $hub_x $hub_y]
}

# delay lines
# A line grows and shrinks at its head, beside the net that feeds it.
proc lengthen {line_name} {
    lassign [dict get $::heads $line_name] source head line x y
    set name clk_delay_${line_name}_[llength $line]
    $head disconnect
    set net [tree_buffer $name $::delay_cell $x $y $source]
    $head connect $net
    dict set ::heads $line_name [list $source [[$::block findInst $name] findITerm A] [linsert $line 0 $name] $x $y]
}

proc shorten {line_name} {
    lassign [dict get $::heads $line_name] source head line x y
    set line [lassign $line name]
    set inst [$::block findInst $name]
    set net [$::block findNet ${name}_net]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach iterm $loads {
        $iterm connect $source
    }
    dict set ::heads $line_name [list $source [lindex $loads 0] $line $x $y]
}

# group trees and the ring clock's tree
set tree_nets [lmap group [dict keys $groups] { string cat clk_tap_${group}_net }]
lappend tree_nets ring_clk
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list [lrange $tech(clock_buffers) 1 end] \
    -root_buf $tap_cell -max_skew $group_skew
detailed_placement

# Each group's line is set so that its registers' mean arrival matches that
# of the engines' registers, whose own insertion the hand-off gives behind
# their pins, as closely as the worse of the two corners allows. A buffer
# adds about 14 ps at the slow corner and 8 at the fast one, while the
# groups differ in how much of their way is wire, so the two corners cannot
# both be met exactly.
foreach scene {slow fast} {
    set channel [open [file join $::env(BLOCK_DIR) ${engine_name}_${scene}_clock.txt]]
    regexp -line {^clk pins \d+ mean ([0-9.]+) min ([0-9.]+) max ([0-9.]+)} [read $channel] -> \
        engine_mean($scene) engine_first($scene) engine_last($scene)
    close $channel
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# pin arrival and register figures of each group, at a scene
proc measure {scene} {
    global groups engine_pins engine_mean
    set arrivals [clock_arrivals clk $scene]
    set ::pin_arrival($scene) [mean [lmap name [dict keys $engine_pins] { dict get $arrivals $name/clk }]]
    set ::target($scene) [expr {$::pin_arrival($scene) + $engine_mean($scene) + $::target_bias($scene)}]
    set result {}
    dict for {group iterms} $groups {
        set values {}
        foreach iterm $iterms {
            set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {![dict exists $arrivals $name]} {
                error "no clock arrival at $name"
            }
            lappend values [dict get $arrivals $name]
        }
        dict set result $group [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $result
}

# Each hub's common line is set first, for its latest group, and the
# groups' trim lines after it. Each line's step is learnt from a round in
# which only that kind of line changed.
proc best_count {error_slow error_fast step_slow step_fast low} {
    set best 0
    set best_error [expr {max(abs($error_slow), abs($error_fast))}]
    for {set count $low} {$count <= 60} {incr count} {
        set worst [expr {max(abs($error_slow - $count * $step_slow), abs($error_fast - $count * $step_fast))}]
        if {$worst < $best_error - 1.0} {
            set best $count
            set best_error $worst
        }
    }
    return [list $best $best_error]
}

proc change {line_name count} {
    for {set i 0} {$i < abs($count)} {incr i} {
        if {$count > 0} {
            lengthen $line_name
        } else {
            shorten $line_name
        }
    }
}

proc lengths {} {
    dict map {line_name head} $::heads { llength [lindex $head 2] }
}

proc learnt {now before change} {
    lmap a $now b $before { expr {max(1.0, ($b - $a) / $change)} }
}

foreach hub $hubs {
    dict set common_steps $hub [list $delay_step $delay_step_fast]
}
set trim_steps [dict map {group iterms} $groups { list $delay_step $delay_step_fast }]
set last_kind none
for {set round 0} {$round < 14} {incr round} {
    estimate_parasitics -placement
    set figures(slow) [measure slow]
    set figures(fast) [measure fast]
    set errors {}
    dict for {group iterms} $groups {
        dict set errors $group [list [expr {$target(slow) - [lindex [dict get $figures(slow) $group] 0]}] \
            [expr {$target(fast) - [lindex [dict get $figures(fast) $group] 0]}]]
    }
    set now_lengths [lengths]
    if {$last_kind eq "common"} {
        foreach hub $hubs {
            set change [expr {[dict get $now_lengths common_$hub] - [dict get $last_lengths common_$hub]}]
            if {$change != 0} {
                set group [dict get $last_latest $hub]
                dict set common_steps $hub [learnt [dict get $errors $group] [dict get $last_errors $group] $change]
            }
        }
    } elseif {$last_kind eq "trims"} {
        dict for {group error} $errors {
            set change [expr {[dict get $now_lengths $group] - [dict get $last_lengths $group]}]
            if {$change != 0} {
                dict set trim_steps $group [learnt $error [dict get $last_errors $group] $change]
            }
        }
    }
    set last_errors $errors
    set last_lengths $now_lengths

    # each hub's common line, for its group that needs least
    set changed 0
    set last_latest {}
    foreach hub $hubs {
        set members [dict keys [dict filter $group_hub value $hub]]
        set latest [lindex [lsort -real -index 1 [lmap group $members { list $group [lindex [dict get $errors $group] 0] }]] 0 0]
        dict set last_latest $hub $latest
        lassign [dict get $errors $latest] error_slow error_fast
        lassign [best_count $error_slow $error_fast {*}[dict get $common_steps $hub] -[dict get $now_lengths common_$hub]] count
        if {$count != 0 && max(abs($error_slow), abs($error_fast)) > $delay_tolerance} {
            change common_$hub $count
            puts "delay lines, round $round: common line of the $hub hub changed by $count"
            incr changed
        }
    }
    if {$changed} {
        set last_kind common
        detailed_placement
        continue
    }

    # trim lines
    dict for {group error} $errors {
        lassign $error error_slow error_fast
        if {max(abs($error_slow), abs($error_fast)) <= $delay_tolerance} {
            continue
        }
        lassign [best_count $error_slow $error_fast {*}[dict get $trim_steps $group] -[dict get $now_lengths $group]] count
        if {$count != 0} {
            change $group $count
            incr changed
        }
    }
    puts "delay lines, round $round: $changed trim lines changed"
    set last_kind trims
    if {$changed} {
        detailed_placement
        continue
    }

    # what every trim line of a hub holds moves into its common line
    foreach hub $hubs {
        set members [dict keys [dict filter $group_hub value $hub]]
        set shared [tcl::mathfunc::min {*}[lmap group $members { dict get $now_lengths $group }]]
        if {$shared > 0} {
            change common_$hub $shared
            foreach group $members {
                change $group -$shared
            }
            puts "delay lines, round $round: $shared buffers of the $hub hub's trim lines moved into its common line"
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    set last_kind none
    detailed_placement
}

# port budgets against the built tree
set clock_tree_built 1
reread_constraints
estimate_parasitics -placement

# setup at both corners
# Hold is left to global route, where the wires are nearer their final form.
repair_timing -setup -setup_margin $tree_setup_margin
detailed_placement
check_placement

# clock report
estimate_parasitics -placement
set channel [open [file join $report_dir 4_1_cts_clock.rpt] w]
foreach scene {slow fast} {
    set figures($scene) [measure $scene]
    puts $channel "$scene corner"
    puts $channel [format "engine pins: mean arrival %.1f ps" $pin_arrival($scene)]
    set arrivals [clock_arrivals clk $scene]
    dict for {name iterm} $engine_pins {
        puts $channel [format "  %s/clk %.1f" $name [dict get $arrivals $name/clk]]
    }
    puts $channel [format "engine registers behind the pin: %.1f to %.1f ps, mean %.1f" \
        $engine_first($scene) $engine_last($scene) $engine_mean($scene)]
    puts $channel [format "target for the top's registers %.1f ps\n" $target($scene)]
    foreach hub $hubs {
        puts $channel [format "common delay line of the %s hub: %d buffers" $hub [llength [lindex [dict get $heads common_$hub] 2]]]
    }
    puts $channel [format "%-10s %9s %6s %8s %8s %8s" group registers trim mean first last]
    set first_all 1e9
    set last_all 0
    dict for {group values} $figures($scene) {
        lassign $values mean first last
        puts $channel [format "%-10s %9d %6d %8.1f %8.1f %8.1f" $group [llength [dict get $groups $group]] \
            [llength [lindex [dict get $heads $group] 2]] $mean $first $last]
        set first_all [expr {min($first_all, $first)}]
        set last_all [expr {max($last_all, $last)}]
    }
    set flat_first [expr {min($first_all, $pin_arrival($scene) + $engine_first($scene))}]
    set flat_last [expr {max($last_all, $pin_arrival($scene) + $engine_last($scene))}]
    puts $channel [format "\nthrough the engines by their hand-off figures: insertion %.1f to %.1f ps, skew %.1f ps" \
        $flat_first $flat_last [expr {$flat_last - $flat_first}]]
    puts $channel [format "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f\n" \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $channel

save_stage 4_1_cts
