read_db $::env(CASE_SOURCE)

# slot 3's east SRAM turned back to face its partner, where the plan has it face the ingress
set sram [[ord::get_db_block] findInst u_slot3.u_ram.u_hi]
$sram setPlacementStatus PLACED
$sram setOrient R0

write_db $::env(CASE_DESIGN)
