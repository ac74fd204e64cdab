# expect: utilization .* is over
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
for {set index 0} {$index < 40000} {incr index} {
    odb::dbInst_create $block $master extra_buffer_$index
}
