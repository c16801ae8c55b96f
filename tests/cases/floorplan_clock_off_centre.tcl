read_db $::env(CASE_SOURCE)

# the clock pin moved 5 um east along the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {double([$die xMax]) / $dbu / 2 + 5}]
set y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $x $y] -force_to_die_boundary

write_db $::env(CASE_DESIGN)
