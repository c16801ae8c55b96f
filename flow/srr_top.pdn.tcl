source flow/setup.tcl

read_db $build/2_floorplan.odb

# supplies
foreach {net pattern kind} $supply_connections {
  add_global_connection -net $net -inst_pattern {.*} -pin_pattern $pattern -$kind
}
global_connect
set power_net [lindex $supply_connections 0]
set ground_net [lindex $supply_connections 3]
set_voltage_domain -name Core -power $power_net -ground $ground_net

# M9 pairs every quarter bump pitch, placed so that each pad covers two straps of each net
set block [ord::get_db_block]
set core_x [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set m9_pitch [expr {$bump_pitch / 4}]
set m9_first [expr {$bump_offset - $bump_pad / 2 + $m9_pitch / 4 - $strap_m9_width / 2}]
set m9_offset [expr {fmod($m9_first - $core_x + 4 * $m9_pitch, $m9_pitch)}]
set m9_spacing [expr {$m9_pitch / 2 - $strap_m9_width}]

# core grid: the tile's pattern in the band, then the M7 straps and the M8 and M9 meshes
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# The rail-to-strap stacks put an M4 pad at every rail under every M5 strap, so each strap column
# lost M4 tracks over the whole band and global routing overflowed there first (trial top-14d).
# With the pads on the M4 tracks each takes one track, not two.
add_pdn_connect -grid core -layers {M2 M5} -ongrid M4
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Tiles: the M7 straps drop onto their M6 supply pins. The band's straps stop half a micron short
# of each tile, since an M6 strap that ends at a tile's edge stands too close to the tile's own M6.
define_pdn_grid -name tile -macro -cells $tile_cell -voltage_domains Core -halo $tile_grid_halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# SRAMs: M5 straps over each one reach its M4 stripes and meet the band's M6 straps
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_m5_sram width] -spacing [dict get $strap_m5_sram spacing] \
  -pitch [dict get $strap_m5_sram pitch] -offset [dict get $strap_m5_sram offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every supply pin on its net, and each net joined up; the bumps feed it, so it has no pins
check_supplies
foreach {net pattern kind} $supply_connections {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

write_stage 3_pdn
