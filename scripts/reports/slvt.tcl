# SLVT share of the standard cells in the final layout

source [file join [file dirname [info script]] report.tcl]

read_db $build/12_final.odb
apply_edit
report_open slvt.rpt
report "Database: $build/12_final.odb"
report ""

set limit [bound SLVT_SHARE_LIMIT 35.0 max]
set block [ord::get_db_block]

# cells by class and threshold flavour
# The share is judged on the logic cells. Fillers, taps and other cells
# without logic (decaps, antenna diodes, end caps) are counted apart, and
# macros are not standard cells. With no decaps or diodes in the layout, the
# logic cells are exactly the standard cells of the final netlist.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
array set count {}
array set slvt_masters {}
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {$name in $fill_cells || $name eq $tap_cell || $type in $physical_types} {
        set class physical
    } elseif {$type in $logic_types} {
        set class logic
    } else {
        lappend unknown "[$inst getName] ($name, class $type)"
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown "[$inst getName] ($name, no threshold flavour)"
        continue
    }
    incr count($class,$flavour)
    if {$class eq "logic" && $flavour eq "SL"} {
        incr slvt_masters($name)
    }
}

if {[llength $unknown]} {
    fail "[llength $unknown] cells are neither logic nor physical-only or have no known flavour, first [lrange $unknown 0 4]"
}

proc total {class} {
    set sum 0
    foreach flavour {SL L R} {
        if {[info exists ::count($class,$flavour)]} {
            incr sum $::count($class,$flavour)
        }
    }
    return $sum
}
proc number {class flavour} {
    expr {[info exists ::count($class,$flavour)] ? $::count($class,$flavour) : 0}
}

report [format "%-28s %9s %9s %9s %9s" Class SLVT LVT RVT Total]
foreach {class label} {logic "Logic cells" physical "Physical-only cells"} {
    report [format "%-28s %9d %9d %9d %9d" $label [number $class SL] [number $class L] [number $class R] [total $class]]
}
set all [expr {[total logic] + [total physical]}]
set all_slvt [expr {[number logic SL] + [number physical SL]}]
report [format "%-28s %9d %9d %9d %9d" "All standard cells" $all_slvt \
    [expr {[number logic L] + [number physical L]}] [expr {[number logic R] + [number physical R]}] $all]
report "Macros, not counted: $macros"
report ""

report "SLVT logic cells by master, most used first:"
foreach {name used} [lsort -stride 2 -index 1 -integer -decreasing [array get slvt_masters]] {
    report [format "  %-28s %6d" $name $used]
}
report ""

if {[total logic] == 0} {
    fail "no logic cells found"
} else {
    set share [expr {100.0 * [number logic SL] / [total logic]}]
    set share_all [expr {100.0 * $all_slvt / $all}]
    report [format "INFO SLVT share of all standard cells, physical-only cells included, %.2f%% (%d of %d), no bound" $share_all $all_slvt $all]
    judge [format "SLVT share of logic cells (%d of %d)" [number logic SL] [total logic]] $share <= $limit %
}
report_close "SLVT share"
