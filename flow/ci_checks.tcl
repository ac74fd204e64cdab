# Constraint and supply checks on the globally placed design

source [file join [file dirname [info script]] common.tcl]
load_stage 5_global_place

set faults {}

with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
if {[regexp {Warning: There (is|are) [0-9]+} $setup_report]} {
    lappend faults "check_setup reports the warnings above"
}

# The cells are not yet on their rows, so the grid is checked on its own and
# every supply pin is checked for its net.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
        lappend faults "supply grid $net is not connected: $message"
    }
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are not on VDD or VSS"
}

if {[llength $faults]} {
    puts "ci checks: FAIL"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "ci checks: PASS"
