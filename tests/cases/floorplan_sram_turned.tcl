read_db $::env(CASE_SOURCE)

# the west SRAM of slot 2 unmirrored, so its pins face away from its partner
set sram [[ord::get_db_block] findInst u_slot2.u_ram.u_lo]
$sram setPlacementStatus PLACED
$sram setOrient R0

write_db $::env(CASE_DESIGN)
