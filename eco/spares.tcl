# Registers, drivers, loads and spare cells of a placed or routed database,
# for the scripts of metal-only changes

namespace eval eco {
    variable spares ""
    variable taken [dict create]
}

# queries
# Logic is found by register name and by the driver of a net, never by
# place, so that a change script follows the netlist of the database it
# reads. Synthesis names a register by its RTL name followed by a '$' and
# the flop's kind, and the database escapes the brackets of that name.
proc eco::register {name} {
    set found {}
    set prefix "$name\$"
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $plain]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc eco::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc eco::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc eco::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] drives nothing"
}

# places, in database units
proc eco::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc eco::distance {inst point} {
    lassign [centre $inst] x y
    lassign $point px py
    expr {abs($x - $px) + abs($y - $py)}
}

# spares
# The detailed placement stage names each spare spare_<cluster>_<type>_<n>.
# A spare is free while every input is on one of its cluster's tie nets,
# its output drives nothing, and no call below has taken it. A taken spare
# counts as used from then on, before the change script has wired it.
proc eco::spare_index {} {
    variable spares
    if {$spares eq ""} {
        set spares [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> type]} {
                dict lappend spares $type $inst
            }
        }
    }
    return $spares
}

proc eco::spare_free {inst} {
    variable taken
    if {[dict exists $taken [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
            return 0
        }
    }
    return 1
}

# Free and used spares of each type
proc eco::spare_counts {} {
    set counts [dict create]
    dict for {type insts} [spare_index] {
        set free 0
        foreach inst $insts {
            incr free [spare_free $inst]
        }
        dict set counts $type [list $free [expr {[llength $insts] - $free}]]
    }
    return $counts
}

# The nearest free spare of a type to a point, which is then taken
proc eco::take_spare {type point} {
    variable taken
    set index [spare_index]
    if {![dict exists $index $type]} {
        error "eco: no spare of type $type"
    }
    set best "NULL"
    set best_distance 0
    foreach inst [dict get $index $type] {
        if {![spare_free $inst]} {
            continue
        }
        set distance [distance $inst $point]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare $type"
    }
    dict set taken [$best getName] 1
    return $best
}

# One spare by its name, which must be free
proc eco::take_named_spare {name} {
    variable taken
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} $name]} {
        error "eco: no spare named $name"
    }
    if {![spare_free $inst]} {
        error "eco: spare $name is in use"
    }
    dict set taken $name 1
    return $inst
}
