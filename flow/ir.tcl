# Early static drop estimate on the placed design, fed from the bump sources

source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)

# The drop is judged at the typical corner, as sign-off does.
foreach lib [concat [corner_libs TT] $macro_libs] {
    read_liberty $lib
}
read_db $build/7_detail_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement

# Random data on every input each cycle, the peak workload's pattern, and
# the default activity elsewhere until the testbench gives its own.
set input_activity [setting IR_INPUT_ACTIVITY 0.5]
set_power_activity -input -activity $input_activity

# The macro views carry no power, so the specification's estimates are
# used.
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3}
        fakeram_32x46 {set_pdnsim_inst_power -inst [$inst getName] -power 0.4e-3}
    }
}

set reports $build/reports
file mkdir $reports
report_power > $reports/7_power.rpt

set_pdnsim_net_voltage -net VDD -voltage [setting SUPPLY_VOLTAGE 0.7]
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/$net.vsrc \
        -voltage_file $reports/7_$net.voltage.csv
}
