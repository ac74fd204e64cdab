# Routing hook of the metal-only change, sourced by its ECO script: the nets
# that it routes keep to the change's layers. set_net_routing is the layout
# tool's own command; another router needs its own form of this proc.

proc keep_net_layers {names layers} {
    set nets [get_nets $names]
    if {[llength $nets] != [llength $names]} {
        error "keep_net_layers: [llength $nets] of [llength $names] nets found"
    }
    set_net_routing -layers $layers $nets
}
