source flow/common.tcl
load_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under the top's rows, M5 straps over them, and a mesh
# of M8 and M9 over the whole cluster whose M9 straps are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
# Straps of 1 um and wider need 1 um between them on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 pass M6 and M7 at their narrowest width, since
# M6 may be no wider than 640 nm across, and keep their V6 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M5 M8} -min_width_layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each engine's M5 supply pins are reached from the M8 straps above by via
# stacks through M6 and M7.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_name -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M8} -min_width_layers {M6 M7} -cut_pitch 0.08

pdngen

save_stage 2_5_pdn
