# Spare cell clusters for metal-only changes, placed where the logic is

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# lattice
# Sites lie on every (i, j) with i + j even of a grid that divides the core
# evenly, with steps of at most spare_pitch, so that the edges and the
# notch's corner fall on grid lines. Each logic cell belongs to the nearest
# site in Manhattan distance, which is one of the two even corners of the
# grid rectangle that holds it.
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set step_x [expr {double([$core dx]) / ceil([$core dx] / ($spare_pitch * $dbu))}]
set step_y [expr {double([$core dy]) / ceil([$core dy] / ($spare_pitch * $dbu))}]
puts [format "spare cells: lattice steps %.2f by %.2f um" [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

proc spare_site {x y} {
    set u [expr {($x - $::origin_x) / $::step_x}]
    set v [expr {($y - $::origin_y) / $::step_y}]
    set i [expr {int(floor($u))}]
    set j [expr {int(floor($v))}]
    if {($i + $j) % 2 == 0} {
        set first [list $i $j]
        set second [list [expr {$i + 1}] [expr {$j + 1}]]
    } else {
        set first [list [expr {$i + 1}] $j]
        set second [list $i [expr {$j + 1}]]
    }
    lassign $first i0 j0
    lassign $second i1 j1
    set near0 [expr {abs($u - $i0) * $::step_x + abs($v - $j0) * $::step_y}]
    set near1 [expr {abs($u - $i1) * $::step_x + abs($v - $j1) * $::step_y}]
    if {$near0 <= $near1} {
        return $first
    }
    return $second
}

# logic by site
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set site [spare_site $x $y]
    if {[dict exists $logic $site]} {
        lassign [dict get $logic $site] sum_area sum_x sum_y
    } else {
        lassign {0.0 0.0 0.0} sum_area sum_x sum_y
    }
    dict set logic $site [list [expr {$sum_area + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
}

# macros and their halos, which hold no cluster
set keep_outs {}
set halo [expr {round(($macro_halo + $spare_cluster_width / 2.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# clusters
# Every site whose region holds placed logic gets a cluster, however little
# logic that is, since its cells would otherwise lie up to twice the site
# spacing from the next cluster. The cluster stands on the site, kept inside
# the core, unless the site lies on a macro or its halo, and then at the
# centroid of the region's logic. Sites are taken row by row from the south,
# and clusters are numbered in that order.
set half_width [expr {round($spare_cluster_width * $dbu / 2.0)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr {round($spare_cluster_width * $dbu)}]
set tie_master [$db findMaster $spare_tie_cell]
set clusters 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $logic]]] {
    lassign [dict get $logic $site] area sum_x sum_y
    lassign $site i j
    set center_x [expr {round($origin_x + $i * $step_x)}]
    set center_y [expr {round($origin_y + $j * $step_y)}]
    set center_x [expr {min(max($center_x, [$core xMin] + $half_width), [$core xMax] - $half_width)}]
    set center_y [expr {min(max($center_y, [$core yMin] + $half_width), [$core yMax] - $half_width)}]
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$center_x > $x0 && $center_x < $x1 && $center_y > $y0 && $center_y < $y1} {
            set center_x [expr {round($sum_x / $area)}]
            set center_y [expr {round($sum_y / $area)}]
            break
        }
    }

    set cells $spare_cells
    if {$clusters % 2 == 0} {
        set cells [concat $cells $spare_gate_cells]
    }

    # Cells go side by side in rows no wider than the cluster, and the
    # legalizer then moves them onto the nearest free sites.
    set members {}
    foreach {type master_name count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend members [odb::dbInst_create $block $master spare_${clusters}_${type}_$index]
        }
    }
    set ties {}
    for {set index 0} {$index < $spare_tie_count} {incr index} {
        set tie [odb::dbInst_create $block $tie_master spare_${clusters}_tielo_$index]
        set net [odb::dbNet_create $block spare_${clusters}_low_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend ties $net
        lappend members $tie
    }

    set x [expr {$center_x - $cluster_width / 2}]
    set y [expr {$center_y - $row_height}]
    set row_start $x
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $row_start + $cluster_width} {
            set x $row_start
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }

    # Every input, clock pins included, is tied low. Gates go on the first
    # tie cell and flops and clock gates on the second, which keeps each
    # tie net's load small.
    foreach inst $members {
        set sequential [expr {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]}]
        set net [lindex $ties [expr {$sequential ? [llength $ties] - 1 : 0}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    incr clusters
}
puts "spare cells: $clusters clusters"
