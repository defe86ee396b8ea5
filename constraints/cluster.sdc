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

# clk and ring_clk crossings
# The two clocks are asynchronous and meet only at the ring nodes' two-flop
# synchronizers and the configuration and status words that they qualify. Each
# such path is bounded to one core period, so that a word is settled before its
# request or acknowledge leaves the synchronizer, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
# Hold is meaningless between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and ring_rst_n only clear their two-flop reset synchronizers, which
# release on their own clock, so the pins get a wire bound and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# drivers and loads
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port delays count from the register nearest the mean clock arrival, for
# setup (max) and for hold (min). A flow that times several corners at once
# names the registers of its slow and fast corners itself.
source /opt/signoff/sdc.tcl
if {[info commands flow_port_references] ne ""} {
    flow_port_references
}
foreach clock {clk ring_clk} {
    foreach side {max min} {
        if {![info exists port_reference($clock,$side)]} {
            set port_reference($clock,$side) [at_mean_arrival $clock]
        }
    }
}

# codeword ingress, south edge
set ingress_inputs [get_ports {cw_tdata[*] cw_tvalid cw_tlast cw_tid[*]}]
set_input_delay {*}$port_reference(clk,max) -max 650 $ingress_inputs
set_input_delay {*}$port_reference(clk,min) -min 0 -add_delay $ingress_inputs
set_output_delay {*}$port_reference(clk,max) -max 650 [get_ports cw_tready]
set_output_delay {*}$port_reference(clk,min) -min 0 -add_delay [get_ports cw_tready]

# result egress, north edge
set egress_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tid[*] res_tuser[*]}]
set_input_delay {*}$port_reference(clk,max) -max 450 [get_ports res_tready]
set_input_delay {*}$port_reference(clk,min) -min 0 -add_delay [get_ports res_tready]
set_output_delay {*}$port_reference(clk,max) -max 450 $egress_outputs
set_output_delay {*}$port_reference(clk,min) -min 0 -add_delay $egress_outputs

# scan, west edge
set_input_delay {*}$port_reference(clk,max) -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$port_reference(clk,min) -min 0 -add_delay [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$port_reference(clk,max) -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$port_reference(clk,min) -min 0 -add_delay [get_ports {scan_out[*]}]

# control ring, west edge
set_input_delay {*}$port_reference(ring_clk,max) -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$port_reference(ring_clk,min) -min 0 -add_delay [get_ports {ring_in[*]}]
set_output_delay {*}$port_reference(ring_clk,max) -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$port_reference(ring_clk,min) -min 0 -add_delay [get_ports {ring_out[*]}]
