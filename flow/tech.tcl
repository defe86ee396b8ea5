# Usage: tclsh flow/tech.tcl LEVEL OUTPUT
# Every list below is the kit's own list or a subset of it, and every file and
# cell is looked up in the kit, so a kit that lacks one stops the build here.

lassign $argv level output
if {$level ni {engine cluster} || $output eq ""} {
    puts stderr "usage: tclsh flow/tech.tcl engine|cluster OUTPUT"
    exit 1
}

set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

proc kit_file {path} {
    if {![file isfile $path]} {
        puts stderr "tech: missing kit file $path"
        exit 1
    }
    return [file normalize $path]
}

# cell names in the kit's LEF
set masters {}
foreach vt {R L SL} {
    set lef [kit_file [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]]
    set channel [open $lef]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { dict set masters $name 1 }
    }
    close $channel
}

proc kit_cells {names} {
    foreach name $names {
        if {![dict exists $::masters $name]} {
            puts stderr "tech: the kit has no cell $name"
            exit 1
        }
    }
    return $names
}

# threshold flavours, the first gives flip-flops and clock buffers
set flavours {RVT LVT SLVT}
set flavour_tags {R L SL}

# liberty per corner; the SRAM macros ship one typical view, used at every corner
set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach {corner tag} {slow SS fast FF typical TT} {
    set files {}
    foreach flavour $flavours {
        foreach {group date} $groups {
            lappend files [kit_file [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz]]
        }
        lappend files [kit_file [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]]
    }
    set cell_libs($corner) $files
}
set macro_libs [lmap macro $macros { kit_file [file join $lib_dir $macro.lib] }]
set macro_lefs [lmap macro $macros { kit_file [file join $lef_dir $macro.lef] }]

set tech_lef [kit_file [file join $lef_dir asap7_tech_1x_201209.lef]]
set cell_lefs [lmap tag $flavour_tags { kit_file [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef] }]
set cell_gds [lmap tag $flavour_tags { kit_file [file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds] }]

# don't-use: the kit's list, then flip-flops without a scan twin and latches
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
lappend dont_use DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*

# scan twins, by drive
set scan_pairs {}
foreach tag $flavour_tags {
    foreach drive {1 2 3} {
        lappend scan_pairs [kit_cells DFFHQNx${drive}_ASAP7_75t_$tag] [kit_cells SDFHx${drive}_ASAP7_75t_$tag]
    }
}
set lockup_latch [kit_cells DLLx1_ASAP7_75t_R]

set clock_buffers [kit_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
set clock_root_buffer [kit_cells BUFx16f_ASAP7_75t_L]
set clock_inverters [kit_cells {INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}]
set hold_buffer [kit_cells BUFx2_ASAP7_75t_R]
set port_buffer [kit_cells BUFx2_ASAP7_75t_R]
set tie_high [kit_cells TIEHIx1_ASAP7_75t_R]
set tie_low [kit_cells TIELOx1_ASAP7_75t_R]
set tap_cell [kit_cells TAPCELL_ASAP7_75t_R]
set fill_cells {}
foreach tag $flavour_tags {
    foreach stem {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells [kit_cells ${stem}_ASAP7_75t_$tag]
    }
}

# The cluster's hold repair works on the ingress pins, where the slow corner's
# setup has no slack to spare. RVT buffers take 1.8 times their fast-corner
# delay at the slow corner, SLVT ones 1.55 times, so the cluster uses none of
# the RVT buffers.
if {$level eq "cluster"} {
    lappend dont_use BUF*_ASAP7_75t_R
}

# layers of the level; the kit routes M2 to M7 with clocks from M4, and the
# cluster's clock tree keeps to M6 and M7 away from its registers
if {$level eq "engine"} {
    set signal_layers {M2 M5}
    set clock_layers {M4 M5}
    set supply_layers {M1 M2 M5}
    set pin_layers {M4 M5}
} else {
    set signal_layers {M2 M7}
    set clock_layers {M6 M7}
    set supply_layers {M1 M2 M5 M8 M9}
    set pin_layers {M6 M7}
}

set channel [open $output w]
puts $channel "# written by flow/tech.tcl from $platform"
puts $channel [list set tech(level) $level]
puts $channel [list set tech(platform) [file normalize $platform]]
puts $channel [list set tech(tech_lef) $tech_lef]
puts $channel [list set tech(cell_lefs) $cell_lefs]
puts $channel [list set tech(cell_gds) $cell_gds]
puts $channel [list set tech(macros) $macros]
puts $channel [list set tech(macro_lefs) $macro_lefs]
puts $channel [list set tech(macro_libs) $macro_libs]
foreach corner {slow fast typical} {
    puts $channel [list set tech(libs,$corner) $cell_libs($corner)]
}
puts $channel [list set tech(site) asap7sc7p5t]
puts $channel [list set tech(tracks) [kit_file [file join $platform openRoad make_tracks.tcl]]]
puts $channel [list set tech(rc) [kit_file [file join $platform setRC.tcl]]]
puts $channel [list set tech(rcx_rules) [kit_file [file join $platform rcx_patterns.rules]]]
puts $channel [list set tech(dont_use) $dont_use]
puts $channel [list set tech(scan_pairs) $scan_pairs]
puts $channel [list set tech(lockup_latch) $lockup_latch]
puts $channel [list set tech(clock_buffers) $clock_buffers]
puts $channel [list set tech(clock_root_buffer) $clock_root_buffer]
puts $channel [list set tech(clock_inverters) $clock_inverters]
puts $channel [list set tech(hold_buffer) $hold_buffer]
puts $channel [list set tech(port_buffer) $port_buffer]
puts $channel [list set tech(tie_high) [list $tie_high H]]
puts $channel [list set tech(tie_low) [list $tie_low L]]
puts $channel [list set tech(tap_cell) $tap_cell]
puts $channel [list set tech(fill_cells) $fill_cells]
puts $channel [list set tech(signal_layers) $signal_layers]
puts $channel [list set tech(clock_layers) $clock_layers]
puts $channel [list set tech(supply_layers) $supply_layers]
puts $channel [list set tech(pin_layers) $pin_layers]
close $channel
