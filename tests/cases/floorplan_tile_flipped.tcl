read_db $::env(CASE_SOURCE)

# tile 3 mirrored about its x axis
set tile [[ord::get_db_block] findInst u_tile3]
$tile setPlacementStatus PLACED
$tile setOrient MX

write_db $::env(CASE_DESIGN)
