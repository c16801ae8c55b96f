read_db $::env(CASE_SOURCE)

# tile 7 moved 8 um east, which leaves a 12 um channel west of it
set block [ord::get_db_block]
set tile [$block findInst u_tile7]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 8 * [$block getDbUnitsPerMicron]}] $y

write_db $::env(CASE_DESIGN)
