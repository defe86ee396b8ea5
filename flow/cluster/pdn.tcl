source flow/common.tcl
load_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# engines' middle line
# The IR solver draws a hardened block's current from the middle of each of
# its pin shapes, so every engine's current enters its M5 pins on the line
# through the engines' middle. The M6 and M8 pairs straddle that line, or the
# current runs along the 120 nm M5 pins to the nearest strap. M6 takes a pitch
# of 10.2 um, which lands its straps on the middle of both rows and keeps them
# over 4 um from the engines' edges, where the router reaches their signal
# pins from M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_name} {
        set box [$inst getBBox]
        lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_bottom}]
    }
}
proc pair_offset {middles width spacing pitch} {
    set middle [lindex $middles 0]
    foreach other $middles {
        set phase [expr {fmod(abs($other - $middle), $pitch)}]
        if {min($phase, $pitch - $phase) > 0.001} {
            error "engine rows are not a multiple of $pitch um apart"
        }
    }
    return [format %.3f [expr {fmod($middle - ($width + $spacing) / 2.0, $pitch)}]]
}

# Rails on M1 and M2 under the top's rows, M5 straps over them, a grid of M6
# and M7 straps between them and a mesh of M8 and M9 over the whole cluster,
# whose M9 straps are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.2 -pitch 10.2 \
    -offset [pair_offset $middles 0.544 0.2 10.2]
# Each M7 strap lies under the M9 strap of its net, so that the current goes
# straight down through M8 without running along it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 10.8 -offset 2.0
# Straps of 1 um and wider need 1 um between them on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 \
    -offset [pair_offset $middles 1.6 1.0 10.8]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M6 and M7 straps take the widest width that the rules allow (544 nm),
# so that no via pad between M5 and M8 grows past M6's 640 nm, and their cuts
# keep 45 nm apart.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each engine's M5 supply pins meet the M6 straps that cross the engine.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_name -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M6} -cut_pitch 0.08

pdngen

save_stage 2_5_pdn
