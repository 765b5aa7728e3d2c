# ----------------------------------------------------------------------------
# route_global.tcl
# Clock net layer ranges in laypnr
# ----------------------------------------------------------------------------

# laypnr keeps set_net_routing on the nets through detailed routing, where
# set_routing_layers -clock alone was not kept.
set trunks {}
set leaves {}
dict for {name level} [clock_net_levels] {
    if {[lindex $level 0] eq "trunk"} {
        lappend trunks $name
    } else {
        lappend leaves $name
    }
}
set_net_routing -layers [join $::trunk_layers -] [get_nets $trunks]
set_net_routing -layers [join $::leaf_layers -] [get_nets $leaves]

# Port buffers stay through the repair on global routes, which took out
# those of ilk_req_rob[5] and rob_squash_valid in run g5.
set_opt_config -keep_port_buffers 1
