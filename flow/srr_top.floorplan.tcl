source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message PPL 70

read_verilog $::env(NETLIST)
link_design $level

read_constraints $::env(SDC)
tee -variable setup_report {check_setup -verbose}
if {[regexp -line {^\[?(WARNING|Warning)} $setup_report]} {
  error "check_setup found unconstrained or unclocked parts"
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# macros by cell, the tiles in index order
proc instances_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return $found
}
set tiles {}
foreach pair [lsort -dictionary -index 0 [lmap inst [instances_of $tile_cell] {list [$inst getName] $inst}]] {
  lappend tiles [lindex $pair 1]
}
if {[llength $tiles] != $tile_count} {
  error "found [llength $tiles] instances of $tile_cell, not $tile_count"
}
set srams [instances_of $sram_cell]
set tile_master [$db findMaster $tile_cell]
set sram_master [$db findMaster $sram_cell]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# core from the tile row and the band
foreach library [$db getLibs] {
  if {[set site [$library findSite $floorplan_site]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# tile pitch in whole tracks of the pin layer, so the tiles' own pins stay on the top's tracks
set track_pitch [microns [[[$db getTech] findLayer $pin_layer] getPitch]]
set tile_pitch [expr {ceil(($tile_width + $tile_channel) / $track_pitch - 1e-6) * $track_pitch}]
set tile_channel [expr {$tile_pitch - $tile_width}]
set core_width [expr {($tile_count - 1) * $tile_pitch + $tile_width}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set sram_rows [expr {int(ceil($sram_height / $row_height - 1e-6))}]
set rows [expr {$dispatch_rows + $tile_rows + $slot_rows_under_sram + $sram_rows + $bus_rows_over_sram}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]
initialize_floorplan -site $floorplan_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan_margin $floorplan_margin [expr {$floorplan_margin + $core_width}] [expr {$floorplan_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows (%d dispatch, %d tile, %d under, %d SRAM, %d over), channel %.3f um" \
  $die_width $die_height $core_width $core_height $rows $dispatch_rows $tile_rows $slot_rows_under_sram $sram_rows $bus_rows_over_sram $tile_channel]

# tiles in one row along the south side, all R0
set tile_y [expr {$floorplan_margin + $dispatch_rows * $row_height}]
set index 0
foreach tile $tiles {
  set x [expr {$floorplan_margin + $index * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0
  dict set tile_centre $index [expr {$x + $tile_width / 2}]
  incr index
}

# The SRAM's pins are squares of one wire width right beside its wide M4 supply stripes. A pin
# is reached without a spacing fault only where a track of the layer above crosses it between its
# centre and the stripe, so each SRAM moves along the sites to the nearest place where one does.
set pin_box [lindex [[lindex [[$sram_master findMTerm $sram_track_pin] getMPins] 0] getGeometry] 0]
set pin_centre [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_width [microns [$pin_box getDX]]
set track_xs [[$block findTrackGrid [[$db getTech] findLayer $sram_track_layer]] getGridX]
set track_first [microns [lindex $track_xs 0]]
set track_pitch_above [microns [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]]
proc track_inset {x orientation} {
  global pin_centre sram_width track_first track_pitch_above
  set centre [expr {$orientation eq "R0" ? $x + $pin_centre : $x + $sram_width - $pin_centre}]
  set inward [expr {$orientation eq "R0" ? 1 : -1}]
  set track [expr {$track_first + round(($centre - $track_first) / $track_pitch_above) * $track_pitch_above}]
  return [expr {($track - $centre) * $inward}]
}

# slot SRAMs over their tile, pin edges facing each other across the gap unless listed as turned
# outward
set sram_y [expr {$tile_y + $tile_rows * $row_height + $slot_rows_under_sram * $row_height}]
foreach sram $srams {
  if {![regexp {u_slot(\d+)\.u_ram\.(\w+)$} [$sram getName] -> slot half]} {
    error "SRAM [$sram getName] belongs to no queue slot"
  }
  set centre [dict get $tile_centre $slot]
  if {[dict exists $sram_pair_shift $slot]} {
    set centre [expr {$centre + [dict get $sram_pair_shift $slot]}]
  }
  if {$half eq $sram_west} {
    set x [expr {$centre - $sram_gap / 2 - $sram_width}]
    set orientation MY
  } elseif {$half eq $sram_east} {
    set x [expr {$centre + $sram_gap / 2}]
    set orientation R0
  } else {
    error "SRAM [$sram getName] is neither $sram_west nor $sram_east"
  }
  # an SRAM listed as turned outward faces its pins away from the gap, towards the ingress
  if {[dict exists $sram_pins_outward $slot] && [dict get $sram_pins_outward $slot] eq $half} {
    set orientation [expr {$orientation eq "MY" ? "R0" : "MY"}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set best {}
  for {set step -8} {$step <= 8} {incr step} {
    set candidate [expr {$x + $step * $site_width}]
    set inset [track_inset $candidate $orientation]
    if {$inset > 1e-4 && $inset < $pin_width / 2} {
      lappend best [list $candidate [expr {abs($inset - $pin_width / 4)}] [expr {abs($step)}]]
    }
  }
  if {![llength $best]} {
    error "no site near [format %.3f $x] um lets a track cross the pins of [$sram getName]"
  }
  set x [lindex [lsort -real -index 1 [lsort -integer -index 2 $best]] 0 0]
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation
}

# place_macro refuses a place outside the core or over another macro; none may be left to the placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] has no fixed place"
  }
}
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {4 * $site_width}]

# centre ports in list order, outwards from the clock pin
proc port_names {groups} {
  set names {}
  foreach group $groups {
    if {[lindex $group 0] eq "interleave"} {
      # {interleave {BUS ...} LOW HIGH}: bit LOW of every bus, then the next bit
      lassign $group - buses low high
      for {set bit $low} {$bit <= $high} {incr bit} {
        foreach bus $buses {
          lappend names "$bus\[$bit\]"
        }
      }
    } elseif {[llength $group] == 3} {
      lassign $group bus low high
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $group
    }
  }
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pin list names $name, which is no port of the design"
    }
  }
  return $names
}

set centre [expr {$die_width / 2}]
place_pin -pin_name $pin_clock -layer $pin_layer -location [list $centre $die_height] -force_to_die_boundary
set x $centre
foreach name [lreverse [port_names $pins_centre_west]] {
  set x [expr {$x - $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}
set x $centre
foreach name [port_names $pins_centre_east] {
  set x [expr {$x + $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}
set placed [concat $pin_clock [port_names $pins_centre_west] [port_names $pins_centre_east]]

# every other port straight over or under the tile pin on its net
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} continue
  set tile_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tile_cell} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq ""} {
    error "port $name is neither in the centre lists nor on a tile pin"
  }
  set box [$tile_pin getBBox]
  set tile_box [[$tile_pin getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[$box yMin] > ([$tile_box yMin] + [$tile_box yMax]) / 2 ? $die_height : 0}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
  lappend placed $name
}

foreach name $placed {
  if {[llength [lsearch -all -exact $placed $name]] > 1} {
    error "port $name stands twice in the pin lists"
  }
}

write_stage 2_floorplan
