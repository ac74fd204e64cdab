# Static drop of the final layout at 1.25 times the workload's power, for the
# hand-off

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set scale [setting IR_POWER_SCALE 1.25]
set report_file $::env(IR_REPORT)

foreach lib [concat [corner_libs TT] $macro_libs] {
    read_liberty $lib
}
read_db $build/12_final.odb
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# instance powers
# The workload's power of each instance comes from the sign-off power report.
# The macro views carry no power, so the specification's estimates are added.
set power_file [open $::env(IR_POWER_REPORT)]
gets $power_file
set instance_watts [dict create]
while {[gets $power_file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set instance_watts $name $total
}
close $power_file

set block [ord::get_db_block]
set total_watts 0.0
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instance_watts $name]} {
        incr missing
        continue
    }
    set watts [dict get $instance_watts $name]
    switch [$master getName] {
        fakeregfile_128x64 {set watts [expr {$watts + 1.5e-3}]}
        fakeram_32x46 {set watts [expr {$watts + 0.4e-3}]}
    }
    set watts [expr {$watts * $scale}]
    set total_watts [expr {$total_watts + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

if {$missing} {
    error "ir: $missing cells have no figure in $::env(IR_POWER_REPORT), which belongs to another layout"
}

set_pdnsim_net_voltage -net VDD -voltage [setting SUPPLY_VOLTAGE 0.7]
set_pdnsim_net_voltage -net VSS -voltage 0.0
set final $build/final
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/$net.vsrc -voltage_file $final/ir_$net.voltage.csv
}

# worst points
set report [open $report_file w]
puts $report "Static drop of $build/12_final.odb at [format %.2f $scale] times the workload's power"
puts $report [format "Power %.1f mW over the instances of the sign-off power report; %d cells without a figure" [expr {$total_watts * 1e3}] $missing]
puts $report "Feed points: the bump sources of the grid; resistances: the platform's, with M8 and M9 from the extraction rules"
foreach net {VDD VSS} {
    set rows {}
    set csv [open $final/ir_$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? [setting SUPPLY_VOLTAGE 0.7] - $volts : $volts}]
        lappend rows [list $drop [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    close $csv
    set rows [lsort -real -decreasing -index 0 $rows]
    lassign [lindex $rows 0] worst
    puts $report ""
    puts $report [format "%s worst drop %.1f mV, %.2f%% of 0.7 V" $net [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}]]
    foreach row [lrange $rows 0 9] {
        lassign $row drop name x y
        puts $report [format "  %6.1f mV  (%7.2f, %7.2f)  %s" [expr {$drop * 1e3}] $x $y $name]
    }
}
close $report
