# Synthesis of the block at the slow corner, for gatesyn

source flow/settings.tcl

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)

# libraries
# The first Vt read gives the flops and clock buffers, and the macros come
# last because the first file read sets the time unit.
foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
}

# Synthesis maps to plain flops, which the layout swaps for their scan twins.
set_dont_use $dont_use

# registers stay as written
# Sign-off pairs every register of the RTL by name, so constant, equal and
# complementary registers are kept and every flop keeps its own polarity.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The queue behind the combine unit is built from flops on purpose and
# holds more than the default limit for a memory.
set_memory_limit 16384

# design
set parameters {}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend parameters -G $parameter
}
read_verilog -sv {*}$parameters {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] -read_dir /opt/signoff $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $out/stages

# results
write_verilog $out/synth.v
report_design_area
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
