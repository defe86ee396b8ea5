source flow/common.tcl
source flow/rev2/buses.tcl
load_stage 6_final

# The flow's own search finds the bus nets, and the list that it would put
# on the upper layers is written out in place of the setting.
rename set_net_routing {}
proc set_net_routing {args} {
    set channel [open $::env(BUS_NETS_OUT) w]
    foreach net [lindex $args end] {
        puts $channel [get_full_name $net]
    }
    close $channel
}
bus_nets_to_upper_layers
