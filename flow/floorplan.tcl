source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message PPL 70

read_verilog $::env(NETLIST)
link_design $level

read_constraints $::env(SDC)
check_constraints

# core size from the cells after scan insertion
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  foreach {pattern twin} $scan_map {
    if {[regsub $pattern [$master getName] $twin scan_name]} {
      set scan_master [$db findMaster $scan_name]
      if {$scan_master eq "NULL"} {
        error "no scan twin $scan_name for [$inst getName]"
      }
      set area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
foreach library [$db getLibs] {
  if {[set site [$library findSite $floorplan_site]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * (1 + $floorplan_growth) / $floorplan_utilization}]

# the outline, core and margin together, keeps the aspect
set margin $floorplan_margin
set aspect $floorplan_aspect
set height [expr {(-2 * $margin * ($aspect - 1) + sqrt(4 * $margin * $margin * ($aspect - 1) * ($aspect - 1) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set rows [expr {int(round($height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]

# a frozen outline no longer follows the netlist's area
if {[info exists floorplan_frozen_core]} {
  lassign $floorplan_frozen_core sites rows
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells after scan %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.2f:1), %.1f%% before tree and repair" \
  $cell_area $core_width $core_height $rows $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -site $floorplan_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# place_macro refuses a place outside the core or over another macro; none may be left to the placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] has no fixed place"
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins by query, in bit order along each edge
proc expand_pins {groups} {
  set names {}
  foreach group $groups {
    if {[llength $group] == 3} {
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

proc spread_pins {names layer y from to} {
  set count [llength $names]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set north_west [expand_pins $pins_north_west]
set north_east [expand_pins $pins_north_east]
set south [expand_pins $pins_south]
set centre [expr {$die_width / 2}]
set gap 1.0
place_pin -pin_name $pin_clock -layer $pin_layer_north -location [list $centre $die_height] -force_to_die_boundary
spread_pins $north_west $pin_layer_north $die_height $margin [expr {$centre - $gap}]
spread_pins $north_east $pin_layer_north $die_height [expr {$centre + $gap}] [expr {$die_width - $margin}]
spread_pins $south $pin_layer_south 0 $margin [expr {$die_width - $margin}]

set placed [concat $pin_clock $north_west $north_east $south]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed $name] < 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    error "port $name has no place in the pin lists"
  }
  if {[llength [lsearch -all -exact $placed $name]] > 1} {
    error "port $name stands twice in the pin lists"
  }
}

write_stage 2_floorplan
