# Decap regions by bin, and decap cells in the free sites of each row

# Each bin takes the region (sort, banks or rest) that holds the largest
# share of its cell area. A standard cell counts in the bin of its centre,
# and a macro in every bin that it covers. Returns a dictionary from
# "column row" to region.
proc decap_bin_regions {block units bin} {
    set areas {}
    dict for {inst unit} $units {
        switch -- $unit {
            sort - banks { set region $unit }
            default { set region rest }
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
                for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
                    set dx [expr {min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin)}]
                    set dy [expr {min([$box yMax], ($j + 1) * $bin) - max([$box yMin], $j * $bin)}]
                    dict incr areas "$i $j $region" [expr {wide($dx) * $dy}]
                }
            }
        } else {
            set i [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
            set j [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
            dict incr areas "$i $j $region" [expr {wide([$box getDX]) * [$box getDY]}]
        }
    }

    set best {}
    dict for {key area} $areas {
        lassign $key i j region
        if {![dict exists $best "$i $j"] || $area > [lindex [dict get $best "$i $j"] 1]} {
            dict set best "$i $j" [list $region $area]
        }
    }
    set regions {}
    dict for {key value} $best {
        dict set regions $key [lindex $value 0]
    }
    return $regions
}

# Free sites of every row: gaps between placed instances other than
# fillers, and placement blockages (the notch and the macro halos), split
# at bin edges. Returns a list of {x y orient sites column row}, in
# database units.
proc decap_gaps {block bin} {
    set rows [$block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set base [[[lindex $rows 0] getBBox] yMin]
    foreach row $rows {
        set base [expr {min($base, [[$row getBBox] yMin])}]
    }

    # occupied spans by row y
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![string match FILLER* [[$inst getMaster] getName]]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set taken {}
    foreach box $boxes {
        set first [expr {$base + (([$box yMin] - $base) / $height) * $height}]
        for {set y $first} {$y < [$box yMax]} {incr y $height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    set gaps {}
    foreach row $rows {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        set site [[$row getSite] getWidth]
        set spans {}
        if {[dict exists $taken $y]} {
            set spans [lsort -integer -index 0 [dict get $taken $y]]
        }
        lappend spans [list [$row_box xMax] [$row_box xMax]]
        set x [$row_box xMin]
        foreach span $spans {
            lassign $span left right
            if {$right <= $x} {
                continue
            }
            set end [expr {min($left, [$row_box xMax])}]
            while {$x + $site <= $end} {
                set column [expr {$x / $bin}]
                set edge [expr {min($end, ($column + 1) * $bin)}]
                set sites [expr {($edge - $x) / $site}]
                if {$sites == 0} {
                    set sites 1
                }
                lappend gaps [list $x $y [$row getOrient] $sites $column [expr {$y / $bin}]]
                incr x [expr {$sites * $site}]
            }
            if {$right > $x} {
                set x [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site - 1) / $site) * $site}]
            }
            if {$x >= [$row_box xMax]} {
                break
            }
        }
    }
    return $gaps
}
