# Phase error between core_clk and cfg_clk that the final layout accepts, at one corner in one mode

source [file join [file dirname [info script]] report.tcl]

set corner [setting PHASE_CORNER slow]
set mode [setting PHASE_MODE func]
foreach lib [concat [corner_libs [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
    read_liberty $lib
}
read_db $build/12_final.odb
apply_edit
report_open phase_${mode}_$corner.rpt

# The constraints add the specification's phase error to the uncertainty of
# every path between the two clocks. It is set to 0 here, so that the slack
# of those paths is the phase error that the layout accepts beyond the
# ordinary uncertainties.
set ::clock_tree_built 1
set ::sae_phase_error 0
read_sdc [file join [file dirname [info script]] .. .. constraints $mode.sdc]
if {$::sae_phase_error != 0} {
    fail "the constraints set the phase error to $::sae_phase_error where the check asked for 0"
}

# extracted parasitics
# The kit has one set of extraction rules, so the typical corner reads the
# slow corner's SPEF, which holds the same parasitics.
set spef_corner [dict get {slow slow fast fast typical slow} $corner]
set spef [setting PHASE_SPEF $build/final/$::env(DESIGN_TOP)_$spef_corner.spef]
report "Database: $build/12_final.odb"
report "Corner $corner, mode $mode, parasitics $spef"
if {![file readable $spef]} {
    fail "parasitics: $spef cannot be read"
    report_close "phase ($mode, $corner)"
}
read_spef $spef
set_propagated_clock [all_clocks]

foreach name {core_clk cfg_clk} {
    if {![llength [get_clocks -quiet $name]]} {
        fail "mode $mode has no clock $name"
        report_close "phase ($mode, $corner)"
    }
}

# worst path of each direction and check
# A positive shift is cfg_clk late against core_clk. It takes slack from
# hold into cfg_clk and from setup out of it, and gives it to the other two.
proc worst {from to check} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $check -group_path_count 1] 0]
    if {$path eq ""} {
        fail "no [dict get {min hold max setup} $check] path from $from to $to"
        return ""
    }
    return $path
}

set checks {
    late  hold  core_clk cfg_clk  min
    late  setup cfg_clk  core_clk max
    early hold  cfg_clk  core_clk min
    early setup core_clk cfg_clk  max
}
report ""
report "Worst path of each direction and check, with the ordinary uncertainties only (ps)"
report [format "%-6s %-6s %-20s %9s  %s" Shift Check Direction Slack "Start -> end"]
set accepted {late {} early {}}
foreach {side check from to delay} $checks {
    set path [worst $from $to $delay]
    if {$path eq ""} {
        continue
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        fail "slack of the $check path from $from to $to could not be read: $slack"
        continue
    }
    dict lappend accepted $side $slack
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    report [format "%-6s %-6s %-20s %9.2f  %s -> %s" $side $check "$from to $to" $slack $start $end]
}
if {$failures} {
    report_close "phase ($mode, $corner)"
}

# The accepted phase error on each side is the least slack of the two checks
# that a shift to that side takes from. A source latency on cfg_clk then
# moves every cfg_clk register at once, as the chip's phase error would, and
# the worst slack at that shift must come out at zero.
report ""
report "Worst slack of each check with cfg_clk shifted at its pin (ps)"
report [format "%8s %12s %12s %12s %12s" Shift "hold c->f" "setup c->f" "hold f->c" "setup f->c"]
set late [tcl::mathfunc::min {*}[dict get $accepted late]]
set early [tcl::mathfunc::min {*}[dict get $accepted early]]
foreach shift [list 0 15 -15 $late [expr {-$early}]] {
    set_clock_latency -source $shift [get_clocks cfg_clk]
    set row [format "%8.2f" $shift]
    set least {}
    foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
        foreach delay {min max} {
            set slack [get_property [worst $from $to $delay] slack]
            append row [format " %12.2f" $slack]
            lappend least $slack
        }
    }
    report $row
    if {$shift == $late || $shift == -$early} {
        set least [tcl::mathfunc::min {*}$least]
        if {abs($least) > 0.5} {
            fail [format "worst slack at a shift of %.2f ps is %.2f ps, where the accepted phase error should leave 0" $shift $least]
        }
    }
}
set_clock_latency -source 0 [get_clocks cfg_clk]

# verdict
report ""
set limit [bound PHASE_ERROR_MIN 15 min]
judge "phase error accepted with cfg_clk late, mode $mode, corner $corner" $late >= $limit " ps"
judge "phase error accepted with cfg_clk early, mode $mode, corner $corner" $early >= $limit " ps"
report [format "TABLE %s %s late %.1f early %.1f" $mode $corner $late $early]
report_close "phase ($mode, $corner)"
