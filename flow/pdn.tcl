source flow/setup.tcl

read_db $build/2_floorplan.odb

# supplies
foreach {net pattern kind} $supply_connections {
  add_global_connection -net $net -inst_pattern {.*} -pin_pattern $pattern -$kind
}
global_connect
set_voltage_domain -name Core -power [lindex $supply_connections 0] -ground [lindex $supply_connections 3]

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the level's supply pins
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# every supply pin on its net, and each net joined up
check_supplies
foreach {net pattern kind} $supply_connections {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn
