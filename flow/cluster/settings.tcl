# outline
# Two rows of four engines, with the top's logic in bands along the south,
# north and west edges and plain channels between the engines.
set band 20.0
set channel 10.8
set east_margin 2.16
set core_margin_x 0.864
set core_margin_y 1.08
set macro_halo 1.0
set engine_name ldpc_engine

# scan
# Each cluster chain runs through a share of the top's flip-flops and then
# through two chains of one engine.
set scan_chains 32
set scan_chain_limit 2800
set scan_exclude {*u_sync* *u_core_reset.stage* *u_ring_reset.stage*}
set scan_block_chains 2

# taps
# A tap serves every cell within 25 um, 5 um inside the kit's rule. Row pieces
# under 4 um hold nothing of use and are dropped.
set tap_reach 25.0
set row_min_width 4.0

# placement
set place_density 0.55
# Setup repair aims at the same margins as in the engine, not at the larger
# measured margins of the top's stages, which the margin check holds.
set placed_setup_margin 0

# clock tree
# A delay line grows by one buffer of about 14 ps at the slow corner and 8 at
# the fast one, and a group within 8 ps of its target keeps its line.
set delay_step 14.0
set delay_step_fast 8.0
set delay_tolerance 8.0
set group_skew 20
# feeds to the top's groups get a repeater every 100 um
# The top's registers come out early at the fast corner, where their way holds
# more cells than the engines', so they aim 10 ps past the engines' mean
# there. Without it the skew from the earliest of them to the latest engine
# SRAM was 101 ps.
set target_bias(slow) 0.0
set target_bias(fast) 10.0
set repeat_length 100.0
set tree_setup_margin 60

# routing
set global_route_setup_margin 20
# The routed repair keeps 25 ps of setup. The sign-off timer read the ingress
# pins up to 18 ps worse than this one, where it took another register as
# the ports' reference.
set routed_setup_margin 25
