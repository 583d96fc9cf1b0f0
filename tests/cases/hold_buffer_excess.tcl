# A level padded with hold buffers beyond 10% of its cell area, as a repair that ran away would leave it

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 12000} {incr i} {
    odb::dbInst_create $block $master "hold_case_$i"
}
