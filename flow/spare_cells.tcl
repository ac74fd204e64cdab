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

# logic and rows by site
# For each site we keep the bounds, in the rotated coordinates x + y and
# x - y, of its placed logic and of its rows sampled every 1.08 um, since
# later stages place their buffers on rows that may be empty now. In those
# coordinates a Manhattan distance is the larger of the two differences.
proc add_point {site x y} {
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {[dict exists $::logic $site]} {
        lassign [dict get $::logic $site] sum_min sum_max difference_min difference_max points
        set sum_min [expr {min($sum_min, $sum)}]
        set sum_max [expr {max($sum_max, $sum)}]
        set difference_min [expr {min($difference_min, $difference)}]
        set difference_max [expr {max($difference_max, $difference)}]
    } else {
        lassign [list $sum $sum $difference $difference {}] sum_min sum_max difference_min difference_max points
    }
    lappend points [list $x $y]
    dict set ::logic $site [list $sum_min $sum_max $difference_min $difference_max $points]
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    add_point [spare_site $x $y] $x $y
}
set sample [expr {round(1.08 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] - [$core yMin]) % $sample != 0} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
        add_point [spare_site $x $y] $x $y
    }
}

# macros with their halos, and the notch, which hold no cluster
set half_width [expr {round($spare_cluster_width * $dbu / 2.0)}]
set keep_outs {}
set halo [expr {round($macro_halo * $dbu) + $half_width}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set die [$block getDieArea]
lappend keep_outs [list [expr {round($notch_x * $dbu) - $half_width}] [expr {round($notch_y * $dbu) - $half_width}] \
    [$die xMax] [$die yMax]]

# clusters
# Every site whose region holds placed logic or rows gets a cluster, however
# little that is, since its cells would otherwise lie up to twice the site
# spacing from the next cluster. The cluster stands at the point nearest, in
# the worst case, to all of the region's logic and rows: the middle of their
# bounds in the rotated coordinates, never farther from any of them than the
# site itself. Where that point lies on a macro, its halo or the notch, the
# cluster goes to the region's cell or row point nearest to it. Sites are
# taken row by row from the south, and clusters are numbered in that order.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr {round($spare_cluster_width * $dbu)}]
set tie_master [$db findMaster $spare_tie_cell]
set clusters 0
set moved 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $logic]]] {
    lassign [dict get $logic $site] sum_min sum_max difference_min difference_max points
    set sum [expr {($sum_min + $sum_max) / 2.0}]
    set difference [expr {($difference_min + $difference_max) / 2.0}]
    set center_x [expr {round(($sum + $difference) / 2.0)}]
    set center_y [expr {round(($sum - $difference) / 2.0)}]
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$center_x > $x0 && $center_x < $x1 && $center_y > $y0 && $center_y < $y1} {
            set nearest ""
            foreach point $points {
                lassign $point x y
                set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set best $point
                }
            }
            lassign $best center_x center_y
            incr moved
            break
        }
    }
    set center_x [expr {min(max($center_x, [$core xMin] + $half_width), [$core xMax] - $half_width)}]
    set center_y [expr {min(max($center_y, [$core yMin] + $half_width), [$core yMax] - $half_width)}]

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
puts "spare cells: $clusters clusters, $moved of them moved off a macro or the notch"
