# Floorplan: die, rows, descriptor cache keep-out, macros and pins

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Rows that reach into the notch are cut back to its west edge. A row whose
# top edge lies within a rail width of the notch is cut too, because its
# follow-pin rail, centred on that edge, would reach into the notch and be
# clipped there.
set notch [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + [um $rail_width] <= [lindex $notch 1] || [$box xMax] <= [lindex $notch 0]} {
        continue
    }
    set site_master [$row getSite]
    set sites [expr {([lindex $notch 0] - [$box xMin]) / [$site_master getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site_master getWidth]
}

# descriptor cache keep-out
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# macros
# Each bank tile is a quarter of the die. Data macro 0 stands at the west
# edge of the tile mirrored (MY), so that its pins face east into the tile,
# and data macro 1 stands at the east edge in R0 with its pins facing west.
# The bank pipeline fills the channel between them. The tag macro, also R0,
# sits at the top of the channel with its pins facing the same channel.
set tile_width [expr {$die_width / 4.0}]
set data_master [[ord::get_db] findMaster fakeregfile_128x64]
set tag_master [[ord::get_db] findMaster fakeram_32x46]
set units [expr {double([$tech getDbUnitsPerMicron])}]
set data_width [expr {[$data_master getWidth] / $units}]
set data_height [expr {[$data_master getHeight] / $units}]
set tag_width [expr {[$tag_master getWidth] / $units}]
set tag_height [expr {[$tag_master getHeight] / $units}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / $units}]
set row_height [expr {[$row_site getHeight] / $units}]

# Macros go near the site and row grid, and place_macro then moves them
# by the least amount that puts their pins on the routing tracks. Pins off
# the tracks have no access point for the router.
proc place_macro_at {inst x y orient} {
    set x [expr {round($x / $::site_width) * $::site_width}]
    set y [expr {round($y / $::row_height) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Bank and macro numbers are the first and second numbers in the instance
# name (u_data_b2_m1 is bank 2, data macro 1, and u_tag_b3 is bank 3).

set data_count 0
set tag_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    set bank [lindex $numbers 0]
    set tile_x [expr {$bank * $tile_width}]
    if {$master eq $data_master} {
        set index [lindex $numbers 1]
        if {$index == 0} {
            place_macro_at $inst [expr {$tile_x + $macro_edge_gap}] $macro_base_y MY
        } else {
            place_macro_at $inst [expr {$tile_x + $tile_width - $macro_edge_gap - $data_width}] $macro_base_y R0
        }
        incr data_count
    } elseif {$master eq $tag_master} {
        set x [expr {$tile_x + $tile_width - $macro_edge_gap - $data_width - $tag_gap - $tag_width}]
        set y [expr {$macro_base_y + $data_height - $tag_height}]
        place_macro_at $inst $x $y R0
        incr tag_count
    } else {
        error "floorplan: unexpected macro [$inst getName] ([$master getName])"
    }
}
if {$data_count != 8 || $tag_count != 4} {
    error "floorplan: found $data_count data and $tag_count tag macros, expected 8 and 4"
}

# Halos are placement blockages, so that global placement keeps them free
# as well as the rows that the tap stage cuts.
set halo [um $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

# pins
# Each bus keeps its bit order along its edge, on one layer. West edge pins
# are on M4 and north and south edge pins on M5, both in their preferred
# direction across the edge.
proc port_names {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    lsort -dictionary $names
}

proc place_along {names edge start step} {
    set position $start
    foreach name $names {
        switch $edge {
            west {place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary}
            south {place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $position 0] -force_to_die_boundary}
            north {place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $position $::die_height] -force_to_die_boundary}
        }
        set position [expr {$position + $step}]
    }
    return $position
}

# ingress on the west edge, above the bank strip
set ingress [concat [port_names rx_tdata*] [port_names rx_tkeep*] \
    rx_tlast rx_tuser rx_tvalid rx_tready]
place_along $ingress west 50.0 0.288

# memory port on the south edge, records, fills and evictions from west to east
set memory [concat mem_upd_valid mem_upd_ready [port_names mem_upd_data*] \
    mem_fill_valid mem_fill_ready mem_fill_last [port_names mem_fill_addr*] [port_names mem_fill_data*] \
    mem_evict_valid mem_evict_ready mem_evict_last mem_evict_dirty [port_names mem_evict_addr*] [port_names mem_evict_data*] \
    mem_clear]
set memory_step 0.24
set memory_start [expr {($die_width - [llength $memory] * $memory_step) / 2.0}]
place_along $memory south $memory_start $memory_step

# north edge of the west leg: registers, then clocks and resets, then test
set registers [concat [port_names csr_aw*] [port_names csr_w*] [port_names csr_b*] \
    [port_names csr_ar*] [port_names csr_r*]]
set clocks {core_rst_n core_clk cfg_clk scan_clk cfg_rst_n tp_rst_n}
set test [concat tp_sel tp_si tp_so test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set register_step 0.336
set clock_step 0.96
set test_step 0.96
place_along $registers north [expr {$clock_pin_x - 4.0 - [llength $registers] * $register_step}] $register_step
place_along $clocks north [expr {$clock_pin_x - 2.5 * $clock_step}] $clock_step
place_along $test north [expr {$clock_pin_x + 4.0}] $test_step

set unplaced {}
foreach term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

save_stage 1_floorplan
