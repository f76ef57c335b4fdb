# Commands of the place-and-route tool's own, behind procs that the layout stages call where OpenROAD has none.
# tools.mk names this file to the stages in LAYOUT_HOOKS.

# Routing layers of single nets, bottom to top. The range is kept in the database with each net.
proc net_routing_layers {names bottom top} {
    set nets [get_nets $names]
    if {[llength $nets] != [llength $names]} {
        error "net_routing_layers: [llength $names] nets named, [llength $nets] found"
    }
    set_net_routing -layers $bottom-$top $nets
}
