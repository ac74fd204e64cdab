# Order of the BIST status bits into the test port's status synchronizer, at one corner in one mode

source [file join [file dirname [info script]] report.tcl]

set corner [setting ORDER_CORNER slow]
set mode [setting ORDER_MODE func]
foreach lib [concat [corner_libs [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
    read_liberty $lib
}
read_db $build/12_final.odb
report_open status_order_${mode}_$corner.rpt

# extracted parasitics
# The kit has one set of extraction rules, so the typical corner reads the
# slow corner's SPEF, which holds the same parasitics.
set spef_corner [dict get {slow slow fast fast typical slow} $corner]
set spef [setting ORDER_SPEF $build/final/$::env(DESIGN_TOP)_$spef_corner.spef]
report "Database: $build/12_final.odb"
report "Corner $corner, mode $mode, parasitics $spef"
if {![file readable $spef]} {
    fail "parasitics: $spef cannot be read"
    report_close "status order ($mode, $corner)"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
apply_edit

# rising edges of both clocks
with_output_to_variable text {report_clock_properties}
set rising {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> name period rise fall]} {
        dict set rising $name $rise
    }
}
foreach name {core_clk scan_clk} {
    if {![dict exists $rising $name]} {
        fail "mode $mode has no clock $name"
    }
}
if {$failures} {
    report_close "status order ($mode, $corner)"
}

# Early and late arrival at a pin from the rising edge of a clock, counted
# from that edge. The arrival report does not depend on the exceptions of
# the path, so a layout is measured even where its constraints cut or
# loosen the path. Rise and fall at the pin are merged.
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival $pin}
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late fall_early fall_late]} {
            fail "arrival at [get_full_name $pin]: unparsed line '$line'"
            continue
        }
        if {$name ne $clock || $edge ne "^"} {
            continue
        }
        foreach {list value} [list early $rise_early early $fall_early late $rise_late late $fall_late] {
            if {$value eq "---"} {
                continue
            }
            if {![string is double -strict $value]} {
                fail "arrival at [get_full_name $pin]: unparsed time '$value' in '$line'"
                continue
            }
            lappend $list [expr {$value - [dict get $::rising $clock]}]
        }
    }
    if {![llength $early] || ![llength $late]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# The bound that the constraints put on one path as the timer applies it:
# the value of its set_max_delay or set_min_delay, whether the capture
# clock's insertion counts against it, and its slack. An empty result
# means that no path delay of that side applies.
proc path_bound {pin check} {
    set command [list report_checks -from [get_clocks core_clk] -through $pin -to [get_clocks scan_clk] \
        -path_delay $check -format full_clock_expanded -digits 2]
    with_output_to_variable text $command
    set figures [dict create latency 0]
    set side launch
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(max|min)_delay$} $line -> value]} {
            dict set figures bound $value
            set side capture
        } elseif {$side eq "capture" && [regexp {\S/CLK \(} $line]} {
            dict set figures latency 1
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set figures slack $slack
        } elseif {[regexp {^No paths found\.$|^\[WARNING STA-9771\]} $line]} {
            return {}
        } elseif {![regexp {^\s*$|^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^\s*Delay\s+Time\s+Description$|^-+$|^\s*([-0-9.]+\s+)?[-0-9.]+\s+\S} $line]} {
            fail "[get_full_name $pin], $check path: unparsed line '$line'"
        }
    }
    if {![dict exists $figures bound]} {
        return {}
    }
    if {![dict exists $figures slack]} {
        fail "[get_full_name $pin], $check path: no slack in the report"
        return {}
    }
    return $figures
}

# first stages of the status synchronizer
set status_names {bist_refused bist_done bist_busy}
set cells [get_cells -quiet -regexp {u_tport\.u_status_sync\.meta(\[[0-9]+\])?([^_a-zA-Z0-9].*)?}]
set paths {}
foreach cell $cells {
    set name [get_full_name $cell]
    if {![regexp {\.meta\[([0-9]+)\]} $name -> bit]} {
        fail "first stage $name has no bit number"
        continue
    }
    set signal [expr {$bit < 12 ? "bist_fail\[$bit\]" : [lindex $status_names [expr {$bit - 12}]]}]
    set data_pin [get_pins -of_objects $cell -filter "name == D"]
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]

    # The launching register is the one start point on core_clk. The
    # synchronizer's reset, on scan_clk, also reaches the pin.
    set starts {}
    foreach pin [get_fanin -to $data_pin -flat -startpoints_only] {
        if {[llength [arrival $pin core_clk]]} {
            lappend starts $pin
        }
    }
    if {[llength $starts] != 1} {
        fail "$signal: [llength $starts] start points on core_clk reach $name, where one register launches the bit"
        continue
    }
    set launch [arrival [lindex $starts 0] core_clk]
    set data [arrival $data_pin core_clk]
    set capture [arrival $clock_pin scan_clk]
    if {![llength $data] || ![llength $capture]} {
        fail "$signal: no arrival from core_clk at $name/D, or from scan_clk at its clock pin"
        continue
    }
    lassign $launch launch_early launch_late
    lassign $data data_early data_late
    lassign $capture capture_early capture_late

    # Late data meets the early capture clock, as a setup check takes them,
    # and early data the late clock.
    dict set paths $bit [dict create signal $signal start [get_full_name [lindex $starts 0]] \
        launch_early $launch_early launch_late $launch_late \
        data_early [expr {$data_early - $launch_early}] data_late [expr {$data_late - $launch_late}] \
        capture_early $capture_early capture_late $capture_late \
        arrival_early [expr {$data_early - $capture_late}] arrival_late [expr {$data_late - $capture_early}] \
        max [path_bound $data_pin max] min [path_bound $data_pin min]]
}

# per-path figures, bit 14 first
proc pair {path key} {
    format "%6.1f/%6.1f" [dict get $path ${key}_early] [dict get $path ${key}_late]
}
proc bound_text {path} {
    set text {}
    foreach check {min max} {
        set figures [dict get $path $check]
        lappend text [expr {[llength $figures] ? [format "%6.1f" [dict get $figures bound]] : "   ---"}]
    }
    join $text /
}
proc slack_text {path} {
    set text {}
    foreach check {min max} {
        set figures [dict get $path $check]
        lappend text [expr {[llength $figures] ? [format "%6.1f" [dict get $figures slack]] : "   ---"}]
    }
    join $text /
}
report ""
report "Paths from core_clk into the first stages of u_tport.u_status_sync, early/late (ps)"
report "Arrival is counted against the first stage's clock: early data against the late clock,"
report "late data against the early one. Bound and slack are those of the constraints, min/max."
report [format "%-16s %13s %13s %13s %13s %13s %13s  %s" Bit "Launch ins." Data "Capture ins." Arrival Bound Slack Start]
set bits [lsort -integer -decreasing [dict keys $paths]]
foreach bit $bits {
    set path [dict get $paths $bit]
    report [format "%-16s %13s %13s %13s %13s %13s %13s  %s" [dict get $path signal] [pair $path launch] [pair $path data] \
        [pair $path capture] [pair $path arrival] [bound_text $path] [slack_text $path] [dict get $path start]]
}
if {[llength $bits] != 15} {
    fail "found [llength $bits] status paths, where the status word has 15 BIST bits"
}

# The order holds while the latest arrival of one bit and the earliest of
# any other differ by less than the window, so the spread is taken over
# every ordered pair of two different bits.
set spread {}
foreach first $bits {
    foreach second $bits {
        if {$first == $second} {
            continue
        }
        set difference [expr {[dict get $paths $first arrival_late] - [dict get $paths $second arrival_early]}]
        if {$spread eq "" || $difference > $spread} {
            set spread $difference
            set late_signal [dict get $paths $first signal]
            set early_signal [dict get $paths $second signal]
        }
    }
}

# The bound of the constraints is the widest window that they leave: the
# largest set_max_delay against the smallest set_min_delay. A bound that
# leaves out clock latency does not count, since the insertion at both ends
# moves the arrival.
set highest {}
set lowest {}
set unbounded [dict create]
foreach bit $bits {
    set path [dict get $paths $bit]
    foreach check {max min} {
        set figures [dict get $path $check]
        if {![llength $figures]} {
            dict lappend unbounded "no set_${check}_delay from core_clk" [dict get $path signal]
        } elseif {![dict get $figures latency]} {
            dict lappend unbounded "a set_${check}_delay of [dict get $figures bound] ps that leaves out clock latency" [dict get $path signal]
        } elseif {$check eq "max"} {
            lappend highest [dict get $figures bound]
        } else {
            lappend lowest [dict get $figures bound]
        }
    }
}
dict for {fault signals} $unbounded {
    fail "[llength $signals] status paths have $fault: [join $signals {, }]"
}

# verdict
# The constraints may leave at most half of the 1,000 ps window in which the
# bits keep their order (a core_clk cycle less the 250 ps in which a first
# stage may take a change an edge late).
report ""
set limit [bound ORDER_BOUND_MAX 500 max]
if {$spread eq ""} {
    fail "no two status paths to compare"
} elseif {[llength $highest] == [llength $bits] && [llength $lowest] == [llength $bits] && [llength $bits]} {
    set allowed [expr {[tcl::mathfunc::max {*}$highest] - [tcl::mathfunc::min {*}$lowest]}]
    report [format "Largest difference: %s late against %s early" $late_signal $early_signal]
    judge "largest difference between two status paths, mode $mode, corner $corner" $spread <= $allowed " ps"
    judge "difference allowed by the constraints, mode $mode, corner $corner" $allowed <= $limit " ps"
    set slacks {}
    foreach check {min max} {
        dict set slacks $check [tcl::mathfunc::min {*}[lmap bit $bits {dict get $paths $bit $check slack}]]
    }
    report [format "TABLE %s %s spread %.1f bound %.1f min_slack %.1f max_slack %.1f" $mode $corner $spread $allowed \
        [dict get $slacks min] [dict get $slacks max]]
} else {
    report [format "INFO largest difference between two status paths, mode %s, corner %s %.1f ps (%s late against %s early), with no bound to judge it" \
        $mode $corner $spread $late_signal $early_signal]
}
report_close "status order ($mode, $corner)"
