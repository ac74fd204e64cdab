# Layout settings, by stage of the flow

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeram_32x46.lef]
set macro_libs [list \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeram_32x46.lib]
# LVT comes first: the first Vt read gives synthesis its flops and clock
# buffers. SLVT is allowed, up to the specification's share of the cells.
proc corner_libs {corner} {
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libs {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        }
    }
    return $libs
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Cells of a third of a track and of the xp drive strengths crowd the pins,
# and the flops listed have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* SDF* ICG*}

# floorplan
# The die is the 4:3 box, and its northeast quarter (x > W/2, y > H/2) is
# left to the descriptor cache. Sizes are in um.
set die_width [setting DIE_WIDTH 234.0]
set die_height [setting DIE_HEIGHT 175.5]
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set core_margin 1.08

# South strip: each bank tile is a quarter of the die wide. The macros stand
# above a band of rows that holds the memory port's registers and port
# buffers, about 700 um2 of cells beside some 740 pins. With the macros at
# 6.48 um the band had 12 rows, most of those cells went above the macros,
# and their nets crossing the macros left the router's last violations on
# M6. 48 rows (12.96 um) leave about 10 um of rows under the halos.
set macro_base_y 12.96
set macro_edge_gap 2.0
set tag_gap 6.0
set macro_halo 2.0

# Clock and reset pins are centred on this x on the north edge.
set clock_pin_x 45.0

# layers
set signal_layers M1-M7
set supply_only_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_distance 25.0

# power grid
set bump_pitch 45.0
set bump_offset 22.5
set bump_pad 16.0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set strap_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
# M8 and M9 come in VDD and VSS pairs, 1.0 um apart, and the pairs 1.025 um
# apart, the least spacing for wires over 1 um wide.
set m8_width 1.8
set m8_pitch 5.625
set m9_width 1.8
set m9_pitch 5.625
set top_pair_spacing 1.0
set m9_pair_offset 1.4

# Each macro gets M5 and M7 straps of its own, at twice the core's density.
set macro_m5_width 0.216
set macro_m5_spacing 0.2
set macro_m5_pitch 2.7
set macro_m7_pitch 5.4

# The sort network is held beside the window on the west side of the west
# leg, where it lands unguided, and gets M5 and M6 straps at half the pitch
# there. Box in um: x0 y0 x1 y1.
set sort_region {10.0 52.0 28.0 136.0}

# Region of each unit, as boxes in um. Global placement holds the units in
# placement_groups to theirs, and the others are drawn where they land. A
# trial that also held the lanes, arbiter and crossbar around the inner
# corner lost 20 ps of setup at global route, so they are not held.
set unit_regions [dict create \
    sort      [list $sort_region] \
    ingress   {{0.0 48.6 12.0 175.5}} \
    combine   {{12.0 0.0 45.0 140.0}} \
    queue     {{30.0 40.0 105.0 168.0}} \
    map       {{58.0 75.0 117.0 175.5}} \
    lanes     {{70.0 60.0 117.0 100.0} {117.0 60.0 234.0 87.75}} \
    hub       {{70.0 60.0 117.0 100.0} {117.0 60.0 234.0 87.75}} \
    banks     {{0.0 0.0 234.0 70.0}} \
    memport   {{0.0 0.0 234.0 70.0}} \
    registers {{0.0 140.0 70.0 175.5}}]
set placement_groups {sort}

# M8 and M9 carry no resistance in the platform, which stops any drop
# analysis, so the extraction rules' values are set here.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set place_density [setting PLACE_DENSITY 0.60]
set place_seed [setting PLACE_SEED 1]

# repair
set setup_margin 0

# clock tree, in ps
set clock_max_slew 45
set clock_max_skew 30
set clock_cluster_size 24
# The tree builder aims its slew at the register pins only. Its upper nets
# reached 180 um of wire under 37 leaf buffers, with 110 ps edges at SS, so
# the way between two cells of the tree is bounded.
set clock_buffer_distance 40
# A data macro's two clock pins and their wire load its buffer with 50.5 fF,
# past the 46 fF end of a BUFx12f's tables, and its output reached 63 ps at
# SS. A BUFx24 has the same input capacitance and gives 45 ps.
set macro_clock_buffer BUFx24_ASAP7_75t_L
# Clock multiplexers and gates each drive one of these beside their output.
set clock_driver_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cells ICG*
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 20
# cfg_clk is left this far ahead at the placement estimate, because the
# route added 16.5 ps at SS to the balance buffers' side of the gap.
set clock_balance_target 10
set clock_balance_stages 12

# Hold is repaired at FF with this much in hand for the extracted wires: the
# change in hold slack from placement estimates to extraction that 99% of
# endpoints stay within. The ECO stage repairs the rest on extracted wires,
# with a margin for the wires of its own cells and for sign-off's
# extraction. Sign-off read a data macro's write address 2.9 ps worse than
# the ECO stage did on the first gated layout, so that margin is 5 ps.
set hold_margin 3
set eco_hold_margin 5
# The kit's delay cells give up to 28 ps at FF for 1.4 times a BUFx2's area,
# so hold repair takes them in place of chains of buffers. They are barred
# with the other xp cells everywhere else.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# M1 holds the cells' pins and rails, so signals are routed from M2 up.
set signal_route_layers M2-M7

# finishing
# Each threshold flavour has its own implant, so each gets its own fillers.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# decaps
# LVT only, largest first: SLVT gives 1% more capacitance for 35% more
# leakage. Each region's weight is the share of its free sites that takes
# decaps. The workload's charge per area asks for more than a full fill
# holds in every region, so each weight is 1.
set decap_bin 5.4
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set decap_weights {sort 1.0 banks 1.0 rest 1.0}

# placed design check
# The outline was sized for 53% +/- 3 at the start of placement and fixed at
# the RTL freeze (52.6% then). Clock gating later took out the recirculating
# multiplexers, so the figure fell, as expected. The checks hold the box to
# the frozen one and the utilization under the top of the sizing band, above
# which routing would be at risk.
set frozen_die_width 234.0
set frozen_die_height 175.5
set utilization_target [setting UTILIZATION_TARGET 53.0]
set utilization_tolerance 3.0
set utilization_max [setting UTILIZATION_MAX [expr {$utilization_target + $utilization_tolerance}]]

# spare cells
# Clusters for metal-only changes stand on a diagonal lattice over a grid
# that divides the core in steps of at most spare_pitch, so that no logic
# cell lies farther than spare_reach from a cluster in Manhattan distance.
# Each entry of spare_cells is a type, its cell and its count in every
# cluster, and every other cluster also holds spare_gate_cells.
set spare_reach 20.0
set spare_pitch 14.5
set spare_min_clusters 66
set spare_cluster_width 2.7
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    and2 AND2x2_ASAP7_75t_L 1
    or2 OR2x2_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
    inv INVx1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 2
    sdfh SDFHx1_ASAP7_75t_L 2
}
set spare_gate_cells {icg ICGx1_ASAP7_75t_L 1}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_count 2
