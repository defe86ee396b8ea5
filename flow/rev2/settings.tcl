source flow/cluster/settings.tcl

# bands
# Placement regions for the bus registers, found from the engines' outlines.
# None is kept: each added repeaters on the result buses (runs rev2-place-A
# to J).
array set band_members {}

# placement
set place_keep_repair 1
set place_rebuffer 1

# bus layers
# Nets that leave a band or cross an engine go on M6 and M7, whose
# resistance per micron is a third to a half of the lower layers'.
set bus_layers M6-M7
set bus_registers {u_broadcast.* g_row\[*\].* g_result\[*\].* u_collector.g_stream\[*\].*}

# clock tree
# The release's hubs: the ingress on the south hub, the rest on the centre
# hub. Groups of their own for an engine's result registers, on its column
# net, were tried (runs rev2-cts-K to U).
set engine_groups {}
set group_hubs {
    south_* south
    * centre
}
set engine_group_offset 0.0

# hold
# Hold is repaired once, at global route, with the margin of the measured
# drift to extraction, and after the route only where it still misses.
set global_route_hold_margin 8
set routed_hold_margin 4
