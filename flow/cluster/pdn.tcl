source flow/common.tcl
load_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under the top's rows, M5 straps over them, a grid of M6
# and M7 straps between them and a mesh of M8 and M9 over the whole cluster,
# whose M9 straps are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 7.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 5.0
# Straps of 1 um and wider need 1 um between them on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M6 and M7 straps take the widest width that the rules allow (544 nm),
# so that no via pad between M5 and M8 grows past M6's 640 nm, and their cuts
# keep 45 nm apart. Single-cut stacks from M5 to M8 left 3.2% of IR drop at
# the engines against the top's 2%.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each engine's M5 supply pins meet the M6 straps that cross the engine.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_name -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M6} -cut_pitch 0.08

pdngen

save_stage 2_5_pdn
