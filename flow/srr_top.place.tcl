source flow/setup.tcl

read_db $build/4_scan_swap.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# D2 registers of the far queues on the way to their slot. The groups are made here, after the
# scan flops have replaced the synthesized ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 0
set sram_top 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $tile_cell} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  if {[[$inst getMaster] getName] eq $sram_cell && [regexp {^u_slot(\d+)\.} $name -> queue]} {
    dict lappend slot_edges $queue [$box xMin] [$box xMax]
    set sram_top [expr {max($sram_top, [$box yMax])}]
  }
  if {[regexp {^g_distribution\\?\[(\d+)\\?\]\.u_distribution\.(out_|u_d2_gate)} $name -> queue]} {
    dict lappend bus_registers $queue $inst
  }
}
set band_top [[$block getCoreArea] yMax]
set ingress [expr {[[$block getDieArea] xMax] / 2.0}]
dict for {queue members} $bus_registers {
  set edges [dict get $slot_edges $queue]
  set slot [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0}]
  if {abs($slot - $ingress) < $bus_register_reach * $dbu} continue
  set x [expr {$ingress + $bus_register_place * ($slot - $ingress)}]
  set half [expr {$bus_register_width * $dbu / 2}]
  # a guide box over an SRAM pair would crowd that slot's gap: it moves to the pair's side
  # towards its own slot, since on the ingress's side it would stand among the D1 registers
  dict for {other pair} $slot_edges {
    set west [expr {[tcl::mathfunc::min {*}$pair] - $bus_register_clearance * $dbu - $half}]
    set east [expr {[tcl::mathfunc::max {*}$pair] + $bus_register_clearance * $dbu + $half}]
    if {$x > $west && $x < $east} {
      set x [expr {$slot < $ingress ? $west : $east}]
    }
  }
  # The box takes the rows over the SRAMs alone. Spread over the band's whole height, half of
  # each bus ran at the SRAMs' height, where M6 is the only east-west layer over a pair.
  set region [odb::dbRegion_create $block "queue${queue}_d2"]
  odb::dbBox_create $region [expr {round($x - $half)}] $sram_top [expr {round($x + $half)}] $band_top
  set group [odb::dbGroup_create $region "queue${queue}_d2"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: queue %d D2, %d cells at x %.1f um" $queue [llength $members] [expr {$x / $dbu}]]
}

# Each SRAM's write mask, held at one, takes its own tie cells: one for each run of
# mask_tie_group mask pins along the pin edge, placed beside the middle of its run in the slot's
# gap, so that no buffer tree stands behind the constant.
set tie_master [[ord::get_db] findMaster $mask_tie_cell]
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
set ties 0
set mask_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match "${mask_tie_pin}*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not held at one by a tie cell"
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
  }
  set pins [lsort -integer -index 2 $pins]
  set box [$inst getBBox]
  # the pin edge faces the gap: east for a mirrored SRAM, west otherwise
  set inward [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set edge [expr {$inward > 0 ? [$box xMax] : [$box xMin]}]
  for {set first 0} {$first < [llength $pins]} {incr first $mask_tie_group} {
    set run [lrange $pins $first [expr {$first + $mask_tie_group - 1}]]
    set ys [lmap pin $run {lindex $pin 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set x [expr {$edge + $inward * round($mask_tie_offset * $dbu) - ($inward > 0 ? 0 : [$tie_master getWidth])}]
    set tie [odb::dbInst_create $block $tie_master "mask_tie_${ties}"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "mask_one_${ties}"]
    [$tie findITerm $tie_output] connect $net
    foreach pin $run {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend mask_nets [$net getName]
    incr ties
  }
}
# a tie cell left with no load goes
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm H] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "place: $ties tie cells on the SRAMs' write masks, $mask_tie_group pins each"
set_dont_touch [get_nets $mask_nets]

# The ingress stands between the SRAM pairs nearest the die's centre, and each rasterizer port's
# first registers in a strip under its pins. Cells with a unit's name join by that name; unnamed
# logic joins the unit of the first named cell that it drives.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
set kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [plain_name $inst]
  if {[regexp $port_register_pattern $name -> port]} {
    dict set kind $inst port$port
    continue
  }
  if {[string first . $name] < 0} continue
  dict set kind $inst other
  foreach pattern $ingress_patterns {
    if {[regexp $pattern $name]} {
      dict set kind $inst ingress
      break
    }
  }
}
# Unnamed logic is classed level by level back from the named cells, ports and blocks that it
# drives, so each cell takes the unit of its nearest named load however deep its cone.
set level {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [set net [$bterm getNet]] ne "NULL"} {
    lappend level [list $net other]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        lappend level [list $net other]
      }
    }
  } elseif {[dict exists $kind $inst]} {
    set found [dict get $kind $inst]
    # logic ahead of a port's registers belongs to the ingress, not to the strip
    if {[string match port* $found]} {
      set found ingress
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
        lappend level [list $net $found]
      }
    }
  }
}
for {set depth 0} {$depth < $ingress_depth && [llength $level]} {incr depth} {
  set next {}
  foreach item $level {
    lassign $item net found
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $kind $inst] || [$master isBlock] || [$master getType] ne "CORE"} continue
      dict set kind $inst $found
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [set input_net [$input getNet]] ne "NULL"} {
          lappend next [list $input_net $found]
        }
      }
    }
  }
  set level $next
}

set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set ingress_west [[$block getCoreArea] xMin]
set ingress_east [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  set box [$inst getBBox]
  # an SRAM whose pin edge faces the ingress keeps room beside it for its pins' wires and registers
  set room [expr {round($sram_pin_room * $dbu)}]
  set faces_east [expr {[$inst getOrient] eq "MY"}]
  if {[$box xMax] <= $die_centre} {
    set ingress_west [expr {max($ingress_west, [$box xMax] + ($faces_east ? $room : 0))}]
  } elseif {[$box xMin] >= $die_centre} {
    set ingress_east [expr {min($ingress_east, [$box xMin] - ($faces_east ? 0 : $room))}]
  }
}
set margin [expr {round($ingress_margin * $dbu)}]
set strip_bottom [expr {$band_top - round($port_strip_height * $dbu)}]
# The ingress starts at the SRAMs' lower edge: the slot rows under it carry the read data of
# slots 3 and 4 along their tiles, from each pair at a tile's end to pins along the whole tile.
set ingress_bottom $band_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set ingress_bottom [expr {max($ingress_bottom, [[$inst getBBox] yMin])}]
  }
}
# Each queue's D1 registers stand in a column at the ingress's edge on their queue's side. Left
# to the placer, they spread over the whole ingress by bit, and every queue bus crossed it.
set d1_width [expr {round($d1_column_width * $dbu)}]
foreach side {west east} {
  if {$side eq "west"} {
    set low [expr {$ingress_west + $margin}]
  } else {
    set low [expr {$ingress_east - $margin - $d1_width}]
  }
  set region [odb::dbRegion_create $block "d1_$side"]
  odb::dbBox_create $region $low $ingress_bottom [expr {$low + $d1_width}] $strip_bottom
  set group [odb::dbGroup_create $region "d1_$side"]
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp $d1_register_pattern [plain_name $inst] -> queue]} continue
    set edges [dict get $slot_edges $queue]
    set slot [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0}]
    if {($slot < $die_centre) == ($side eq "west")} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "place: %d D1 registers at the ingress's %s edge" $members $side]
}
set region [odb::dbRegion_create $block ingress]
odb::dbBox_create $region [expr {$ingress_west + $margin + $d1_width}] $ingress_bottom [expr {$ingress_east - $margin - $d1_width}] $strip_bottom
set group [odb::dbGroup_create $region ingress]
set members 0
set area 0.0
dict for {inst found} $kind {
  if {$found eq "ingress" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr members
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  }
}
if {$ingress_padding > 0} {
  set_placement_padding -left $ingress_padding -right $ingress_padding \
    -instances [get_cells [lmap inst [$group getInsts] {$inst getName}]]
}
set box_area 0.0
foreach box [$region getBoundaries] {
  set box_area [expr {$box_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts [format "place: ingress, %d cells of %.0f um2 in x %.1f to %.1f um, %.0f%% of its box" $members $area \
  [expr {double($ingress_west + $margin) / $dbu}] [expr {double($ingress_east - $margin) / $dbu}] [expr {100 * $area / $box_area}]]

set strip_margin [expr {round($port_strip_margin * $dbu)}]
set ports [lsort -unique [lsearch -all -inline -regexp [dict values $kind] {^port\d+$}]]
set xs {}
foreach found $ports {
  set bus [format $port_register_bus [string range $found 4 end]]
  set bus_xs {}
  foreach bterm [$block getBTerms] {
    if {[string first "${bus}\[" [string map {\\ ""} [$bterm getName]]] == 0} {
      lappend bus_xs [[$bterm getBBox] xMin] [[$bterm getBBox] xMax]
    }
  }
  if {![llength $bus_xs]} {
    error "$found has registers, but no pins of $bus"
  }
  lappend xs {*}$bus_xs
}
set strip "NULL"
if {[llength $ports]} {
  set region [odb::dbRegion_create $block port_registers]
  set west [expr {[tcl::mathfunc::min {*}$xs] - $strip_margin}]
  set east [expr {[tcl::mathfunc::max {*}$xs] + $strip_margin}]
  odb::dbBox_create $region $west $strip_bottom $east $band_top
  set strip [odb::dbGroup_create $region port_registers]
  set members 0
  dict for {inst found} $kind {
    if {[string match port* $found] && [$inst getGroup] eq "NULL"} {
      $strip addInst $inst
      incr members
    }
  }
  puts [format "place: %d first registers of %d ports under their pins in x %.1f to %.1f um" $members \
    [llength $ports] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]

  # the ingress also takes the rows beside the strip
  set ingress_region [$block findRegion ingress]
  odb::dbBox_create $ingress_region [expr {$ingress_west + $margin}] $strip_bottom $west $band_top
  odb::dbBox_create $ingress_region $east $strip_bottom [expr {$ingress_east - $margin}] $band_top
}

# A buffer on every port that switches, so each port sees one known cell. The dispatch port
# buffers settle in the strip of rows under their tile.
buffer_ports -buffer_cell $port_buffer

# An input's buffer joins the strip if it drives a register there: left to the placer, the
# rasterizer pins' buffers settled beyond the strip's ends, and each way in ran out to an end and
# back.
set strip_buffers 0
foreach bterm [$block getBTerms] {
  if {$strip eq "NULL" || [$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$buffer getGroup] ne "NULL" || [set output [$buffer findITerm Y]] eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getInst] getGroup] eq $strip} {
        $strip addInst $buffer
        incr strip_buffers
        break
      }
    }
  }
}
puts "place: $strip_buffers input buffers in the strip with their registers"

# Routability-driven placement swells the cells where the global routes crowd. With the rail vias
# on the M4 tracks it took the first global route's overflow at four placement seeds from 226 to
# 525 tracks down to 69 to 282 (trials top-14a and top-14h).
# place_seed, where the settings give one, draws another placement, for trials over several draws
set seed_options {}
if {[info exists place_seed]} {
  set seed_options [list -random_seed $place_seed]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$seed_options

# Slot registers that the placer left outside their slot are brought back over it. A register
# with one net in and one out, such as a collar's fail flag, has no pull toward either end and
# is otherwise left halfway to the memory test controller. The buffers that placement strung
# along its old way go, and the repairs below buffer the new one.
proc buffer_chain {net direction} {
  set found {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        lappend found [$inst getName]
        set next [[$inst findITerm A] getNet]
      }
      if {$direction eq "out" && [$iterm isInputSignal] && [llength [$net getITerms]] == 2} {
        lappend found [$inst getName]
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $found
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell && [regexp {^u_tile(\d+)$} [$inst getName] -> queue]} {
    dict set slot_span $queue [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set pulled 0
set strung {}
foreach inst [$block getInsts] {
  if {![regexp {^u_slot(\d+)\.} [$inst getName] -> queue] || [$inst findITerm D] eq "NULL"} continue
  lassign [dict get $slot_span $queue] low high
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $low), $high - [$box getDX])}]
  if {$x == [$box xMin]} continue
  $inst setLocation $x [$box yMin]
  incr pulled
  lappend strung {*}[buffer_chain [[$inst findITerm D] getNet] in]
  foreach output {QN Q} {
    if {[set iterm [$inst findITerm $output]] ne "NULL"} {
      lappend strung {*}[buffer_chain [$iterm getNet] out]
    }
  }
}
puts "place: $pulled slot registers brought back over their slot, [llength $strung] buffers on their old ways removed"
if {[llength $strung]} {
  remove_buffers [get_cells [lsort -unique $strung]]
}

# The top's own core chains are cut into strips of equal count from west to east when they are
# stitched; each chain's ports move over its strip, scan_in over the west half where the chain
# starts and scan_out over the east half where it ends.
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
  lappend core_flops [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
}
set core_flops [lsort -real $core_flops]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set chain_count [llength $top_core_chains]
set first 0
foreach index $top_core_chains {
  set last [expr {($index + 1) * [llength $core_flops] / $chain_count}]
  set strip [lrange $core_flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set west_x [expr {[tcl::mathop::+ {*}$west] / [llength $west]}]
  set east_x [expr {[tcl::mathop::+ {*}$east] / [llength $east]}]
  place_pin -pin_name "$scan_in_port\[$index\]" -layer $pin_layer -location [list $west_x $die_height] -force_to_die_boundary
  place_pin -pin_name "$scan_out_port\[$index\]" -layer $pin_layer -location [list $east_x $die_height] -force_to_die_boundary
  puts [format "place: chain %d ports at %.1f and %.1f um" $index $west_x $east_x]
}

# Nets that run far along the band are given the upper layers that the router will take for them,
# so that estimates and repairs count their lower resistance rather than the average wire's.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $long_net_length * $dbu} {
    lappend long_nets [$net getName]
  }
}
puts "place: [llength $long_nets] nets longer than $long_net_length um on $long_net_layers"
keep_nets_on_layers $long_net_layers [get_nets $long_nets]

# The port buffers keep their cells through the repairs: setup repair here once took the buffer
# off rast3_valid, whose first gates lie next to its pin, and the port met logic directly from then
# on (trial top-29d). Only the buffers that buffer_ports put in are held.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[set net [$bterm getNet]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers held"

# repair of slew, load and fanout, which also gives scan_en its own tree, then of setup
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
check_supplies

report_design_area
write_stage 5_place
