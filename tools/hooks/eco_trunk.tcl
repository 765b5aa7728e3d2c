# ----------------------------------------------------------------------------
# eco_trunk.tcl
# Clock net layer ranges of laypnr for the trunk reroute
# ----------------------------------------------------------------------------

# The layer ranges of global routing are given again before the trunks and
# their neighbours are rerouted, whether or not the database kept them.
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
