# times in ps, loads in fF

if {![info exists clk_period]} {
    set clk_period 1000
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# clk and ring_clk crossings
# The two clocks are asynchronous and meet only at the ring node's two-flop
# synchronizers and the configuration and status words that they qualify. Each
# such path is bounded to one core period, so that a word is settled before its
# request or acknowledge leaves the synchronizer, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
# Hold is meaningless between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# drivers and loads
set core_inputs [get_ports {cw_tdata[*] cw_tvalid cw_tlast cw_tid[*] res_tready rst_n scan_en}]
set core_outputs [get_ports {cw_tready res_tdata[*] res_tvalid res_tlast res_tid[*] res_tuser[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set ring_inputs [get_ports {ring_in[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out[*]}]
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# codeword, result and scan ports on clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# scan data on clk
if {![info exists scan_port_delay]} {
    set scan_port_delay 600
}
set_input_delay {*}$outside -max $scan_port_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_port_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# ring ports on ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
