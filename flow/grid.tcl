# Power grid, from the follow-pin rails up to the M9 straps under the bumps

source [file join [file dirname [info script]] common.tcl]
load_stage 3_taps 0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offsets place the first strap's centre, counted from the core's
# lower left corner. The M9 pairs repeat eight times per bump pitch, so that
# every bump column sees the same straps: one VDD strap centred 1.4 um west
# of the bump and one VSS strap 1.4 um east of it, with two more of each
# within the 16 um pad.
proc core_offset {die_position axis} {
    set box [[ord::get_db_block] getCoreArea]
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set origin [expr {($axis eq "x" ? [$box xMin] : [$box yMin]) / double($units)}]
    expr {$die_position - $origin}
}
set m9_first [expr {$bump_offset - $m9_pair_offset - 3 * $m9_pitch}]
set m8_first [expr {$bump_offset - $m9_pair_offset - 3 * $m8_pitch}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 and M6 straps, twice as dense over the sort network
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset 0.513
lassign $sort_region sort_x0 sort_y0 sort_x1 sort_y1
set sort_columns [expr {int(($sort_x1 - $sort_x0) / $strap_pitch)}]
set sort_rows [expr {int(($sort_y1 - $sort_y0) / $strap_pitch)}]
set sort_m5 [expr {floor([core_offset $sort_x0 x] / $strap_pitch) * $strap_pitch + 0.300 + $strap_pitch / 2.0}]
set sort_m6 [expr {floor([core_offset $sort_y0 y] / $strap_pitch) * $strap_pitch + 0.513 + $strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $sort_m5 -number_of_straps $sort_columns
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $sort_m6 -number_of_straps $sort_rows

# M7 straps, shared with signals
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0

# M8 mesh and M9 straps under the bumps
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $top_pair_spacing -pitch $m8_pitch -offset [core_offset $m8_first y]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $top_pair_spacing -pitch $m9_pitch -offset [core_offset $m9_first x]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays break the V6 and V8 spacing rules, so their pitch
# is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins run on M4. With only the core's straps, one thin
# M5 strap of each net crossed a macro and left it 10 mV below its
# neighbours. Each macro now has M5 straps of its own under the core's M6,
# and M7 straps of its own up to the M8 mesh.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_32x46} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing -pitch $macro_m5_pitch -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width $m7_width -pitch $macro_m7_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

save_stage 4_grid
