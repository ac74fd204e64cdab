# Report file, bounds and verdict lines shared by the report checks

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set build $::env(FLOW_BUILD)
set failures 0

proc report_open {name} {
    set path [setting REPORT_FILE $::build/reports/$name]
    file mkdir [file dirname $path]
    set ::report_channel [open $path w]
}

proc report {text} {
    puts $text
    puts $::report_channel $text
}

proc fail {text} {
    incr ::failures
    report "FAIL $text"
}

# A test case may tighten a bound through the environment. A looser value
# fails the check, so that no run passes on a relaxed limit.
proc bound {variable limit direction} {
    set value [setting $variable $limit]
    if {![string is double -strict $value]} {
        fail "$variable is not a number: $value"
        return $limit
    }
    if {($direction eq "max" && $value > $limit) || ($direction eq "min" && $value < $limit)} {
        fail "$variable = $value would loosen the limit of $limit"
        return $limit
    }
    return $value
}

# PASS or FAIL line for a figure against its bound, relation <= or >=.
proc judge {text value relation limit unit} {
    set line [format "%s %.1f%s, bound %s %.1f%s" $text $value $unit $relation $limit $unit]
    if {[expr "$value $relation $limit"]} {
        report "PASS $line"
    } else {
        fail $line
    }
}

# A test case edits the database here, to show that the check rejects it.
proc apply_edit {} {
    set edit [setting REPORT_EDIT ""]
    if {$edit ne ""} {
        uplevel #0 [list source $edit]
    }
}

proc report_close {check} {
    if {$::failures} {
        report "$check: FAIL ($::failures)"
    } else {
        report "$check: PASS"
    }
    close $::report_channel
    exit [expr {$::failures ? 1 : 0}]
}
