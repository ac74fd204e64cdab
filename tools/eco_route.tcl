# Routing hook of a metal-only change, sourced by the change's script: the
# nets that it routes keep to the change's layers. set_net_routing is the
# layout tool's own command; another router needs its own form of this proc.

proc keep_net_layers {names layers} {
    if {![llength $names]} {
        error "keep_net_layers: no nets given"
    }
    set nets {}
    foreach name $names {
        set found [get_nets -quiet $name]
        if {[llength $found] != 1} {
            error "keep_net_layers: $name names [llength $found] nets, not one"
        }
        lappend nets {*}$found
    }
    foreach layer [split $layers -] {
        set found [[[ord::get_db] getTech] findLayer $layer]
        if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
            error "keep_net_layers: no routing layer $layer"
        }
    }
    set_net_routing -layers $layers $nets
}
