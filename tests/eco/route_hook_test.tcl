# The routing hook of metal-only changes on a database of the build, with
# the bad inputs that it must refuse. The database is only read.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] check.tcl]

set stage [setting ROUTE_HOOK_STAGE 7_detail_place]
read_db $::env(FLOW_BUILD)/$stage.odb
source $::env(ECO_ROUTE_HOOK)
set block [ord::get_db_block]

set names {}
foreach port {tp_sel tp_si scan_en} {
    lappend names [[[$block findBTerm $port] getNet] getName]
}
if {[catch {keep_net_layers $names M2-M3} message]} {
    check 0 "nets [join $names {, }] not held to M2-M3 ($message)"
} else {
    check 1 "nets [join $names {, }] held to M2-M3"
}

# bad inputs
refused {keep_net_layers [concat $names no_such_net] M2-M3} "keep_net_layers: no_such_net names 0 nets, not one" \
    "a net that is not in the design"
refused {keep_net_layers {} M2-M3} "keep_net_layers: no nets given" "no nets"
refused {keep_net_layers {spare_*} M2-M3} "keep_net_layers: spare_\\* names * nets, not one" "a pattern"
refused {keep_net_layers $names M2-M99} "keep_net_layers: no routing layer M99" "a layer that the kit does not have"
refused {keep_net_layers $names V1-M3} "keep_net_layers: no routing layer V1" "a via layer"

verdict "route hook test"
