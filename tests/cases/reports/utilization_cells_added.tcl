# check: utilization
# env: UTILIZATION_STAGE=start
# expect: utilization of the core of the L at the start of placement
# About 1,600 um2 of decaps join the netlist before placement.
set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
for {set index 0} {$index < 10000} {incr index} {
    odb::dbInst_create [ord::get_db_block] $master extra_decap_$index
}
