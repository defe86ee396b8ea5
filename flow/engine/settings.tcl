# outline
# The height holds the east column of two 256x128 macros with their halos, and
# the width follows from the synthesized cells at the planned utilization.
set utilization 0.53
# margins from die to core on the site and row grids
set core_margin_x 0.864
set core_margin_y 1.08
set macro_halo 1.0

# macros
set pair_offset 60.0
set clock_gap 6.0
# a horizontal channel through the pair, between the two edge-bank macros
set pair_channel 12.0

# scan
set scan_chains 8
set scan_chain_limit 1300
set scan_exclude {*u_sync* *u_reset_sync*}
set scan_block_chains 0

# placement
set place_density 0.62
# Setup repair aims at these margins, not at the larger measured margins of
# the stages, which the margin check holds. An aim of 170 ps at placement took
# the placed utilization out of the floorplan's range.
set placed_setup_margin 0

# clock tree
set tree_setup_margin 60

# routing
set global_route_setup_margin 20
# The routed repair keeps 15 ps of setup over what this timer reads.
set routed_setup_margin 15
