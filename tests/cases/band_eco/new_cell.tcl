# A buffer added beside a reconnection, which a metal-only change cannot hold
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
odb::dbInst_create [ord::get_db_block] $master eco_extra_buffer
eco_connect _24847_ A _02239_
