# deliberate bad input, a copy of the lane with an M7 strap on its supply above the lane's M6 ceiling
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
set core [$block getCoreArea]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer M7] [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 200}] STRIPE
write_db $::env(FAULT_OUT)
