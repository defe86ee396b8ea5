source flow/engine/settings.tcl

# clock tree
set scan_order_by_tree 1
set tree_hold_repair 0
set clock_root_delay {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# SRAM clocks against the mean register arrival at the slow corner, in ps
# Through the hierarchy every SRAM must stay within the cluster's skew of
# 100 ps of the latest register, which with the top's tree leaves about 43 ps
# before the engine's mean and 11 ps after it in the earliest and latest
# engines.
set sram_clock_offset {
    u_chan_hi -30
    u_chan_lo -30
    u_dec_out -30
    u_dec_fa -30
    u_dec_flip -25
    u_edge0_hi -25
    u_edge0_lo -5
    u_edge1_hi -10
    u_edge1_lo -5
}
set sram_clock_tolerance 8
set sram_clock_spacing 50

# scan
# release 1.1's chain lengths, ring flip-flops in the last
set scan_chain_lengths {1099 1099 1099 1099 1099 1100 1106 1094}
# release 1.1's heads against its mean register arrival at the slow corner
set scan_head_offset {1.4 -3.3 -4.0 -1.6 9.2 0.5 4.3 -3.6}

# placement
set place_density 0.62
set place_rebuffer 1
set place_output_buffers_at_pins 1

# hold
set global_route_hold_margin 9
set routed_hold_margin 10

# setup at routing
set global_route_setup_margin 90
set routed_setup_margin 90
set hold_setup_margin 85

# hosting
# release 1.1's view at FF, against which release 1.2's top closed hold
set hosting_view build/eco1/engine/handoff/ldpc_engine_fast.lib
# Hold into the engines at release 1.2's sign-off, +6.5 ps, and 5 ps by which
# the flow's timing of the top read the tightest ingress pin above it.
set hosting_top_aim 11.5
# The routed views' hold requirements came out a few ps above what these
# delays ask for at global route; with 5 ps the sign-off read +6.3 ps of hold
# at u_engine2/cw_tdata[60], under release 1.2's +6.5 ps (run engine-rev2-13).
set hosting_guard 8
