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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $tile_cell} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  if {[[$inst getMaster] getName] eq $sram_cell && [regexp {^u_slot(\d+)\.} $name -> queue]} {
    dict lappend slot_edges $queue [$box xMin] [$box xMax]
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
  set region [odb::dbRegion_create $block "queue${queue}_d2"]
  odb::dbBox_create $region [expr {round($x - $half)}] $band_bottom [expr {round($x + $half)}] $band_top
  set group [odb::dbGroup_create $region "queue${queue}_d2"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: queue %d D2, %d cells at x %.1f um" $queue [llength $members] [expr {$x / $dbu}]]
}

# A buffer on every port that switches, so each port sees one known cell. The dispatch port
# buffers settle in the strip of rows under their tile.
buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density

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

# Nets that run along the band are given the upper layers that the router will take for them,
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
set_net_routing -layers $long_net_layers [get_nets $long_nets]

# repair of slew, load and fanout, which also gives scan_en its own tree, then of setup
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
check_supplies

report_design_area
write_stage 5_place
