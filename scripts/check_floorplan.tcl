set level $::env(LEVEL)
set design $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
set chain_file $::env(CHECK_CHAINS)
set report_file $::env(CHECK_REPORT)
source $::env(SETTINGS)

set report [open $report_file w]
set failures 0
set checks 0
proc fail {message} {
  global report failures
  puts "FAIL $message"
  puts $report "FAIL $message"
  incr failures
}
proc note {message} {
  global report
  puts $message
  puts $report $message
}
proc check {condition message} {
  global checks
  incr checks
  set ok [uplevel 1 [list expr $condition]]
  if {!$ok} {
    fail $message
  }
  return $ok
}

# targets by level
set targets {
  srr_tile {
    utilization 0.58 placed_utilization {0.45 0.62} routed_utilization {0.575 0.585}
    aspect 4.0 aspect_tolerance 0.01 top_signal_layer 6 supply_pin_layer M6
    chains {clk {0 1 2 3}} tile_chains 0
    north {^(clk|rst_n|in_valid|in_data|in_credit|cfg_test_enable|scan_en|test_mode|scan_in|scan_out)(\[|$)}
    south {^disp_(valid|quad|credit)(\[|$)}
    centre_pins {clk} centre_tolerance 1.0
  }
  srr_top {
    top_signal_layer 7 power_layers {M8 M9} channel 10.0 tile_count 8 sram_count 16
    chains {clk {0 1 2 3 4 5 6} pclk {7}} tile_chains 4
    north {^(rast[0-3]_(valid|data|ready)|apb_\w+|tap_(tms|tdi|tdo)|clk|pclk|tck|rst_n|presetn|trst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)}
    south {^disp([0-7])_(valid|quad|credit)(\[|$)}
    central {^rast[0-3]_} central_share 0.1
    sram_outward {3 hi 4 lo}
  }
}
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]
if {$stage ni {placed routed}} {
  error "stage $stage is neither placed nor routed"
}

# design
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
note [format "design %s, %s, %s stage, die %.3f x %.3f um" $level [file tail $design] $stage $die_width $die_height]

proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}
proc layer_range {setting} {
  if {![regexp {^(M\d+)-(M\d+)$} $setting -> low high]} {
    error "layer range '$setting' is not of the form Mi-Mj"
  }
  return [list [level_of $low] [level_of $high]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst $macros {
  set box [$inst getBBox]
  set free_area [expr {$free_area - [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$cell_area / $free_area}]
note [format "utilization %.2f%% (%.1f um2 of cells in %.1f um2 free core)" [expr {100 * $utilization}] $cell_area $free_area]
if {[dict exists $target utilization]} {
  check {abs($floorplan_utilization - [dict get $target utilization]) < 1e-9} \
    "utilization: settings ask for $floorplan_utilization, the target is [dict get $target utilization]"
  lassign [dict get $target ${stage}_utilization] low high
  check {$utilization >= $low && $utilization <= $high} \
    [format "utilization: %.2f%% outside %.1f..%.1f%% at the %s stage" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] $stage]
}

# aspect
if {[dict exists $target aspect]} {
  set aspect [dict get $target aspect]
  set tolerance [dict get $target aspect_tolerance]
  set measured [expr {$die_width / $die_height}]
  note [format "aspect %.3f:1" $measured]
  check {abs($floorplan_aspect - $aspect) < 1e-9} "aspect: settings ask for $floorplan_aspect:1, the target is $aspect:1"
  check {abs($measured / $aspect - 1) <= $tolerance} \
    [format "aspect: outline %.3f:1 is more than %.0f%% off %.1f:1" $measured [expr {100 * $tolerance}] $aspect]
}

# pin sides
set north_y [$die yMax]
set south_y [$die yMin]
set pin_count 0
set pin_x {}
set pin_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {![check {[llength $boxes] > 0} "pins: $name has no pin shape"]} continue
  set box [lindex $boxes 0]
  set side other
  if {[$box yMax] == $north_y} {
    set side north
  } elseif {[$box yMin] == $south_y} {
    set side south
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set pin_x $name $x
  dict set pin_side $name $side
  if {[regexp [dict get $target north] $name]} {
    check {$side eq "north"} "pins: $name is on the $side edge, not north"
  } elseif {[regexp [dict get $target south] $name -> index]} {
    check {$side eq "south"} "pins: $name is on the $side edge, not south"
  } else {
    check 0 "pins: $name has no side in the targets"
  }
}
check {$pin_count > 0} "pins: the design has no signal pins"
if {[dict exists $target centre_pins]} {
  foreach name [dict get $target centre_pins] {
    if {![check {[dict exists $pin_x $name]} "pins: no pin $name"]} continue
    set offset [expr {[dict get $pin_x $name] - $die_width / 2}]
    note [format "pins: %s %.3f um from the centre of the %s edge" $name $offset [dict get $pin_side $name]]
    check {abs($offset) <= [dict get $target centre_tolerance]} \
      [format "pins: %s is %.3f um from the centre of the edge" $name $offset]
  }
}
if {[dict exists $target central]} {
  set reach [expr {[dict get $target central_share] * $die_width}]
  set outside 0
  dict for {name x} $pin_x {
    if {[regexp [dict get $target central] $name] && abs($x - $die_width / 2) > $reach} {
      incr outside
      set example $name
    }
  }
  check {$outside == 0} [format "pins: %d rasterizer pins lie more than %.1f um from the centre, such as %s" $outside $reach [expr {$outside ? $example : ""}]]
}

# macros
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}
if {$level eq "srr_tile"} {
  check {[llength $macros] == 0} "macros: the tile holds [llength $macros] macros, such as [lmap inst [lrange $macros 0 0] {$inst getName}]"
}
if {$level eq "srr_top"} {
  set tiles {}
  set srams {}
  set tile_span {}
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^u_tile(\d+)$} $name -> index]} {
      dict set tiles $index $inst
    } elseif {[regexp {^u_slot(\d+)\.u_ram\.u_(lo|hi)$} $name -> index half]} {
      dict set srams $index $half $inst
    } else {
      check 0 "macros: $name is neither a tile nor a queue SRAM"
    }
  }
  check {[dict size $tiles] == [dict get $target tile_count]} "macros: [dict size $tiles] tiles, not [dict get $target tile_count]"

  # tiles: R0, one row, in index order, narrow channels
  set previous ""
  foreach index [lsort -integer [dict keys $tiles]] {
    set tile [dict get $tiles $index]
    set name [$tile getName]
    set box [$tile getBBox]
    dict set tile_span $index [list [microns [$box xMin]] [microns [$box xMax]]]
    check {[placed $tile]} "macros: $name is not placed"
    check {[$tile getOrient] eq "R0"} "macros: $name is [$tile getOrient], not R0"
    if {$previous ne ""} {
      set previous_box [$previous getBBox]
      set channel [microns [expr {[$box xMin] - [$previous_box xMax]}]]
      note [format "channel %s to %s %.3f um" [$previous getName] $name $channel]
      check {[$box yMin] == [$previous_box yMin]} "macros: $name is not in the row of [$previous getName]"
      check {$channel >= 0 && $channel <= [dict get $target channel]} \
        [format "channel: %.3f um between %s and %s, outside 0..%.1f um" $channel [$previous getName] $name [dict get $target channel]]
    }
    set previous $tile
  }
  check {$tile_channel <= [dict get $target channel]} "channel: settings ask for $tile_channel um"

  # SRAM pairs: each over its tile, pin edges facing each other, but for the inner SRAMs of the
  # slots beside the ingress, which face the ingress
  set sram_total 0
  dict for {index halves} $srams {
    foreach half {lo hi} {
      if {![check {[dict exists $halves $half]} "macros: slot $index has no u_$half"]} continue
      set sram [dict get $halves $half]
      incr sram_total
      check {[placed $sram]} "macros: [$sram getName] is not placed"
      set box [$sram getBBox]
      set pin_sum 0.0
      set pin_count 0
      foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_sum [expr {$pin_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pin_count
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set pin_edge [expr {$pin_count && $pin_sum / $pin_count > $centre ? "east" : "west"}]
      dict set sram_edge $index $half $pin_edge
      dict set sram_box $index $half [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    if {![dict exists $halves lo] || ![dict exists $halves hi]} continue
    lassign [dict get $sram_box $index lo] lo_west lo_east
    lassign [dict get $sram_box $index hi] hi_west hi_east
    lassign [dict get $sram_box $index [expr {$lo_west < $hi_west ? "lo" : "hi"}]] west_min west_max
    lassign [dict get $sram_box $index [expr {$lo_west < $hi_west ? "hi" : "lo"}]] east_min east_max
    set west_half [expr {$lo_west < $hi_west ? "lo" : "hi"}]
    set east_half [expr {$lo_west < $hi_west ? "hi" : "lo"}]
    set west_face east
    set east_face west
    if {[dict exists $target sram_outward $index]} {
      set turned [dict get $target sram_outward $index]
      if {$turned eq $west_half} {
        set west_face west
      } elseif {$turned eq $east_half} {
        set east_face east
      }
    }
    check {[dict get $sram_edge $index $west_half] eq $west_face && [dict get $sram_edge $index $east_half] eq $east_face} \
      "macros: slot $index SRAMs face the wrong way (west u_$west_half pins [dict get $sram_edge $index $west_half], east u_$east_half pins [dict get $sram_edge $index $east_half]; the plan has $west_face and $east_face)"
    if {[dict exists $tile_span $index]} {
      lassign [dict get $tile_span $index] tile_min tile_max
      set middle [expr {($west_max + $east_min) / 2}]
      check {$middle > $tile_min && $middle < $tile_max} \
        [format "macros: slot %d SRAMs stand about x %.3f, outside tile %d" $index $middle $index]
    }
  }
  check {$sram_total == [dict get $target sram_count]} "macros: $sram_total queue SRAMs, not [dict get $target sram_count]"

  # pins under their tile
  dict for {name x} $pin_x {
    if {[regexp [dict get $target south] $name -> index] && [dict exists $tile_span $index]} {
      lassign [dict get $tile_span $index] tile_min tile_max
      check {$x >= $tile_min && $x <= $tile_max} [format "pins: %s at x %.3f is not under tile %d" $name $x $index]
    }
  }

  # keep-outs: no cell within the halo of a macro
  set halo_ok [check {[llength $macro_halo] == 2 && [lindex $macro_halo 0] > 0 && [lindex $macro_halo 1] > 0} \
    "keep-out: settings give no halo around the macros"]
  if {$halo_ok} {
    lassign $macro_halo halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    set intruders 0
    foreach macro $macros {
      set box [$macro getBBox]
      set x0 [expr {[$box xMin] - $halo_x}]
      set y0 [expr {[$box yMin] - $halo_y}]
      set x1 [expr {[$box xMax] + $halo_x}]
      set y1 [expr {[$box yMax] + $halo_y}]
      foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
          incr intruders
          if {$intruders <= 5} {
            fail "keep-out: [$inst getName] ([[$inst getMaster] getName]) lies within the halo of [$macro getName]"
          }
        }
      }
    }
    note "keep-out: $intruders cells within [lindex $macro_halo 0] x [lindex $macro_halo 1] um of a macro"
    check {$intruders == 0} "keep-out: $intruders cells within the macros' halos"
  }
}

# routing layers from the settings
set top_level [dict get $target top_signal_layer]
foreach setting {signal_layers clock_layers} {
  lassign [layer_range [set $setting]] low high
  check {$low >= 1 && $high <= $top_level} "layers: $setting [set $setting] reaches above M$top_level"
}
foreach setting {pin_layer pin_layer_north pin_layer_south} {
  if {[info exists $setting]} {
    check {[level_of [set $setting]] <= $top_level} "layers: $setting [set $setting] lies above M$top_level"
  }
}

# pin and supply layers in the design
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply_pin_layers [$bterm getName] [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {![llength $high_pins]} "layers: [llength $high_pins] signal pins above M$top_level, such as [lindex $high_pins 0]"
if {[dict exists $target supply_pin_layer]} {
  set wanted [dict get $target supply_pin_layer]
  foreach net {VDD VSS} {
    if {![check {[dict exists $supply_pin_layers $net]} "layers: no $net pins"]} continue
    set layers [lsort -unique [dict get $supply_pin_layers $net]]
    check {$layers eq $wanted} "layers: $net pins on $layers, not $wanted alone"
  }
}
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set strap_layers [[$wire getTechLayer] getName] 1
      if {[[$wire getTechLayer] getRoutingLevel] > 6 && $level eq "srr_tile"} {
        set tile_high_strap [[$wire getTechLayer] getName]
      }
    }
  }
}
note "layers: supply straps on [lsort [dict keys $strap_layers]]"
if {$level eq "srr_tile"} {
  check {![info exists tile_high_strap]} "layers: a supply strap of the tile on [expr {[info exists tile_high_strap] ? $tile_high_strap : ""}]"
}
if {[dict exists $target power_layers]} {
  foreach layer [dict get $target power_layers] {
    check {[dict exists $strap_layers $layer]} "layers: no supply straps on $layer"
  }
}

# routing layers of the wires; at the top, over a tile only M7 belongs to the top
if {$stage eq "routed"} {
  # wires that reach a tile pin enter the outline by the pin's depth, so the outline is taken
  # 1 um in from each edge
  set tile_boxes {}
  set pin_depth [expr {int([$block getDbUnitsPerMicron])}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "srr_tile"} {
      set box [$inst getBBox]
      lappend tile_boxes [odb::Rect [expr {[$box xMin] + $pin_depth}] [expr {[$box yMin] + $pin_depth}] \
        [expr {[$box xMax] - $pin_depth}] [expr {[$box yMax] - $pin_depth}]]
    }
  }
  set decoder [odb::dbWireDecoder]
  set routed 0
  set high_nets {}
  set over_tile {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
      }
      if {[catch {$decoder getLayer} now] || $now eq "NULL"} continue
      if {[$now getRoutingLevel] > $top_level} {
        lappend high_nets [$net getName]
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$last ne "" && $now eq $layer && [$now getRoutingLevel] < 7} {
          lassign $last x0 y0
          lassign $point x1 y1
          foreach box $tile_boxes {
            if {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax] && max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
              lappend over_tile [$net getName]
            }
          }
        }
        set last [lrange $point 0 1]
      }
      set layer $now
    }
  }
  set high_nets [lsort -unique $high_nets]
  set over_tile [lsort -unique $over_tile]
  note "layers: $routed routed signal nets"
  check {$routed > 0} "layers: no signal net has wires at the routed stage"
  check {![llength $high_nets]} "layers: [llength $high_nets] signal nets reach above M$top_level, such as [lindex $high_nets 0]"
  check {![llength $over_tile]} "layers: [llength $over_tile] nets of the top run below M7 over a tile, such as [lindex $over_tile 0]"
}

# scan chains: the flow's file, the settings and the stitched design agree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# the scan inputs and tile pins a net reaches through buffers and inverters
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chains {}
if {[check {[file readable $chain_file]} "chains: no chain file $chain_file"]} {
  set file [open $chain_file]
  set current ""
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) } $line -> index clock length]} {
      set current $index
      dict set chains $index [dict create clock $clock length $length flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
      dict with chains $current {
        lappend flops $name
      }
    } elseif {[string trim $line] ne ""} {
      check 0 "chains: line '$line' of the chain file is not understood"
    }
  }
  close $file
}

set expected [dict get $target chains]
check {$scan_chains eq $expected} "chains: settings give '$scan_chains', the targets '$expected'"
set by_clock {}
dict for {index chain} $chains {
  dict lappend by_clock [dict get $chain clock] $index
}
foreach clock [lsort -unique [concat [dict keys $expected] [dict keys $by_clock]]] {
  set want [expr {[dict exists $expected $clock] ? [dict get $expected $clock] : {}}]
  set have [expr {[dict exists $by_clock $clock] ? [lsort -integer [dict get $by_clock $clock]] : {}}]
  note "chains: $clock has [llength $have] chains ($have)"
  check {$have eq $want} "chains: $clock has chains '$have', the targets '$want'"
}

set chained {}
dict for {index chain} $chains {
  set clock [dict get $chain clock]
  set flops [dict get $chain flops]
  check {[llength $flops] == [dict get $chain length]} "chains: chain $index lists [llength $flops] flops, its header [dict get $chain length]"
  set port [$block findBTerm "$scan_in_port\[$index\]"]
  if {![check {$port ne "NULL"} "chains: no port $scan_in_port\[$index\]"]} continue

  # walk the chain in the design
  set loads [chain_loads [$port getNet]]
  set position 0
  set mixed {}
  set broken ""
  while {1} {
    set flop_loads [lsearch -all -inline -index 0 $loads flop]
    set port_loads [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $loads port] "$scan_out_port\\\[*"]
    if {[llength $flop_loads] == 1 && ![llength $port_loads]} {
      set inst [lindex $flop_loads 0 1]
      set name [$inst getName]
      if {[dict exists $chained $name]} {
        set broken "[$inst getName] is reached twice"
        break
      }
      dict set chained $name $index
      if {$name ne [lindex $flops $position]} {
        set broken "flop $position is $name, the chain file lists [lindex $flops $position]"
        break
      }
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $clock} {
        lappend mixed "$name on '$root'"
      }
      incr position
      set loads [chain_loads [[$inst findITerm QN] getNet]]
    } elseif {![llength $flop_loads] && $port_loads eq [list [list port "$scan_out_port\[$index\]"]]} {
      break
    } else {
      set broken "after flop $position the chain reaches [llength $flop_loads] scan inputs and ports [lmap load $port_loads {lindex $load 1}]"
      break
    }
  }
  check {$broken eq ""} "chains: chain $index is broken in the design: $broken"
  if {$broken eq ""} {
    check {$position == [llength $flops]} "chains: chain $index holds $position flops in the design, [llength $flops] in the chain file"
  }
  check {![llength $mixed]} "chains: chain $index on $clock holds [llength $mixed] flops of another clock, such as [lindex $mixed 0]"
}

# every scan flop is on a chain
set loose {}
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SI] eq "NULL"} continue
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
note "chains: $scan_flops scan flops, [dict size $chained] on chains"
check {![llength $loose]} "chains: [llength $loose] scan flops on no chain, such as [lindex $loose 0]"

# the tiles' chains reach the top's ports by the index map
set tile_chains [dict get $target tile_chains]
if {$tile_chains} {
  set own [llength [concat {*}[dict values $expected]]]
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^$scan_in_port\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      incr width
    }
  }
  set total [expr {$own + $tile_chains * [dict get $target tile_count]}]
  note "chains: $own of the top and $tile_chains in each tile, $width scan ports"
  check {$width == $total} "chains: $width scan inputs, $total chains"
  dict for {i tile} $tiles {
    for {set k 0} {$k < $tile_chains} {incr k} {
      set index [expr {$own + $tile_chains * $i + $k}]
      set port [$block findBTerm "$scan_in_port\[$index\]"]
      if {![check {$port ne "NULL"} "chains: no port $scan_in_port\[$index\]"]} continue
      set loads [chain_loads [$port getNet]]
      check {$loads eq [list [list block "[$tile getName]/$scan_in_port\[$k\]"]]} \
        "chains: $scan_in_port\[$index\] reaches [lmap load $loads {lindex $load 1}], not [$tile getName]/$scan_in_port\[$k\]"
      set loads [chain_loads [[$tile findITerm "$scan_out_port\[$k\]"] getNet]]
      check {$loads eq [list [list port "$scan_out_port\[$index\]"]]} \
        "chains: [$tile getName]/$scan_out_port\[$k\] reaches [lmap load $loads {lindex $load 1}], not $scan_out_port\[$index\]"
    }
  }
}

# summary
set verdict [expr {$failures ? "FAIL" : "PASS"}]
note "floorplan check $level $stage: $verdict ($failures failed of $checks)"
close $report
exit [expr {$failures ? 1 : 0}]
