read_db $::env(CASE_SOURCE)

# a dispatch pin moved to the north edge, over its old place
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {disp_valid[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name {disp_valid[0]} -layer M5 -location [list $x $y] -force_to_die_boundary

write_db $::env(CASE_DESIGN)
