source constraints/cluster_flow.sdc

# engine clock pins
# The sign-off's own extraction puts the clock at the engine pins about 10 ps
# later at FF than the flow's (run rev2-signoff-GM), so in the revised top's
# flow the paths into the engines keep 12 ps more of hold.
set_clock_uncertainty -hold 20 [get_pins u_engine*/clk]
