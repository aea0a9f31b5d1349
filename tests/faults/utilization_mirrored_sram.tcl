# deliberate bad input, a copy of the tile with one SRAM mirrored so that its pins face east, away from its cells
read_db $::env(FAULT_DB)
set sram [[ord::get_db_block] findInst u_bank2.u_sram1.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
