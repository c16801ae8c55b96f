source flow/setup.tcl
source flow/srr_top.common.tcl

read_db $build/7_detail.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# The guide regions of the far queues' D2 registers have served global placement. They go here,
# because their boxes lie off the rows and sites, which stops OpenROAD's check_placement.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Scan chain ends that the stitching tied straight to their ports get the port buffer, so that
# every output port sees one known cell.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -buffer_name output_buffer \
    -net_name output_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "cts: port buffer for [$bterm getName]"
}

# SRAM clock pins off the net until the register tree stands
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    lappend sram_pins $iterm
  }
}

# trunk taps over the tile centres, west to east
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell && [regexp {^u_tile(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    lappend taps [list $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
}
set taps [lsort -integer -index 0 $taps]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {double([[$block getCoreArea] yMax] - $clock_trunk_rows * $row_height) / $dbu}]
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]

proc trunk_buffer {name x y input} {
  global trunk_master dbu trunk_instances
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x * $dbu - [$trunk_master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_instances $name
  return $output
}

# Each level buffers the middle of the tiles that it serves and splits them in two, so that every
# tap lies behind the same buffers and the same length of wire.
proc build_trunk {input from taps} {
  global clock_trunk_reach trunk_y tap_nets trunk_nets
  set first [lindex $taps 0 0]
  set last [lindex $taps end 0]
  set x [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}]
  set name [expr {$first == $last ? "clock_trunk_$first" : "clock_trunk_${first}to$last"}]
  set segments [expr {max(1, int(ceil(abs($x - $from) / $clock_trunk_reach - 1e-6)))}]
  for {set k 1} {$k < $segments} {incr k} {
    set input [trunk_buffer ${name}_repeater$k [expr {$from + $k * ($x - $from) / $segments}] $trunk_y $input]
    lappend trunk_nets [$input getName]
  }
  set net [trunk_buffer $name $x $trunk_y $input]
  if {$first == $last} {
    dict set tap_nets $first $net
    return
  }
  lappend trunk_nets [$net getName]
  set half [expr {[llength $taps] / 2}]
  build_trunk $net $x [lrange $taps 0 [expr {$half - 1}]]
  build_trunk $net $x [lrange $taps $half end]
}
set trunk_instances {}
set trunk_nets {}
set clock_pin_x [expr {[lindex [[$block findBTerm clk] getFirstPinLocation] 1] / double($dbu)}]
set sinks [$clock_net getITerms]
build_trunk $clock_net $clock_pin_x $taps

# every sink of the core clock moves to the tap nearest it
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps {list [lindex $tap 0] [expr {abs([lindex $tap 1] - $x)}]}]] 0 0]
  $iterm disconnect
  $iterm connect [dict get $tap_nets $nearest]
}
dict for {index net} $tap_nets {
  puts [format "cts: tap %d at %.1f um drives %d sinks" $index [lindex [lsearch -inline -index 0 $taps $index] 1] \
    [expr {[llength [$net getITerms]] - 1}]]
}
keep_nets_on_layers $clock_trunk_layers [get_nets $trunk_nets]
global_connect
detailed_placement -max_displacement $max_displacement
set_dont_touch [get_cells $trunk_instances]

# The tree builder keeps the trunk, which it may not touch, and balances everything under the taps
# as one tree: behind the clock gates, and the tiles' clock pins early by their insertion delay.
# The APB and test clocks get their own trees at the centre.
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew

# The trees behind the clock gates are short and local, most of them in the ingress, where the
# double spacing of the tree's non-default rule took tracks from the crossbar: some 20 such nets
# crossed the ingress's centre on M6 at the rows where global routing overflowed (run top-18). They
# take the default rule; the trunk and the taps' own trees keep theirs.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set source $net
  set driver [$source getFirstOutput]
  for {set hops 0} {$hops < 32 && $driver ne "NULL"} {incr hops} {
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
    if {$source eq "NULL"} {
      set driver "NULL"
      break
    }
    set driver [$source getFirstOutput]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "cts: $cleared nets behind clock gates take the default rule"

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# The SRAMs of each slot take one buffer in the gap between them, fed from the tree net near the
# slot whose arrival at the fast corner leads the registers' mean by the SRAM lead. The buffer's
# own delay is measured on the tap net first.
lassign [register_arrivals clk] late early
set target [expr {$early - $sram_clock_lead}]
set branch_master [[ord::get_db] findMaster $sram_clock_buffer]
set branch_instances {}
dict for {index tap_net} $tap_nets {
  set pins [lsearch -all -inline -glob [lmap iterm $sram_pins {list [[$iterm getInst] getName] $iterm}] "u_slot$index.*"]
  set pins [lmap pin $pins {lindex $pin 1}]
  set xs [lmap iterm $pins {expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}}]
  set ys [lmap iterm $pins {expr {[lindex [$iterm getAvgXY] 2] / double($dbu)}}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set name sram_clock_$index
  set inst [odb::dbInst_create $block $branch_master $name]
  $inst setLocation [expr {round($x * $dbu - [$branch_master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_out]
  $branch setSigType CLOCK
  [$inst findITerm Y] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  [$inst findITerm A] connect $tap_net
  lappend branch_instances $name

  # candidate nets: those on the way from the root to the tap and those under the tap, each with a
  # pin near the slot
  set candidates {}
  set net $tap_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend candidates $net
  }
  set queue [list $tap_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend candidates $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]] && [$load getName] ne $name} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  set near {}
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set close 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x
      if {abs($pin_x / double($dbu) - $x) <= $sram_clock_reach} {
        set close 1
      }
    }
    if {$close} {
      lappend near [list $net [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] min]]
    }
  }
  set candidates $near
  estimate_parasitics -placement
  set sram_pin [[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]
  set tap_driver [$tap_net getFirstOutput]
  set delay [expr {[pin_arrival $sram_pin min] - [pin_arrival [[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName] min]}]
  set best [lindex [lsort -real -index 1 [lmap candidate $candidates \
    {list [lindex $candidate 0] [expr {abs([lindex $candidate 1] + $delay - $target)}]}]] 0 0]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $best
  puts [format "cts: SRAMs of slot %d on %s, branch delay %.1f ps, %d candidates" $index [$best getName] $delay [llength $candidates]]

  # Where the nearest net still leads by too much, delay cells go ahead of the branch buffer, one
  # at a time while each brings the SRAMs' arrival at the fast corner nearer the aim.
  set delay_master [[ord::get_db] findMaster $sram_clock_delay_cell]
  estimate_parasitics -placement
  set error [expr {$target - [pin_arrival $sram_pin min]}]
  set cells 0
  while {$cells < $sram_clock_delay_limit} {
    set delay_name ${name}_delay_$cells
    set delay_inst [odb::dbInst_create $block $delay_master $delay_name]
    $delay_inst setLocation [expr {round($x * $dbu - [$delay_master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
    $delay_inst setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block ${delay_name}_out]
    $delay_net setSigType CLOCK
    set feed [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$delay_inst findITerm A] connect $feed
    [$delay_inst findITerm Y] connect $delay_net
    [$inst findITerm A] connect $delay_net
    estimate_parasitics -placement
    set next [expr {$target - [pin_arrival $sram_pin min]}]
    if {abs($next) >= abs($error)} {
      # this cell brings the SRAMs no nearer: it goes again
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $delay_net
      [$inst findITerm A] connect $feed
      break
    }
    set error $next
    lappend branch_instances $delay_name
    incr cells
  }
  puts [format "cts: SRAMs of slot %d, %d delay cells, %.1f ps from the aim at the fast corner" $index $cells [expr {-$error}]]
}
keep_nets_on_layers $clock_layers [get_nets [lmap name $branch_instances {string cat $name _out}]]
global_connect
detailed_placement -max_displacement $max_displacement
set_dont_touch [get_cells $branch_instances]
estimate_parasitics -placement
report_clock_offsets $build/reports/9_cts.clocks.tree.rpt
report_stage 9_cts.tree

# repair on the built tree: slew and load, setup at the slow corner, hold at the fast one
# Slew keeps a tenth of its limit in hand: undersized buffers that passed on estimated wires
# came out up to 15 ps over the limit on the extracted ones.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
estimate_parasitics -placement
report_clock_offsets $build/reports/9_cts.clocks.rpt
report_stage 9_cts

# shift mode in place of the layout constraints
read_sdc -mode shift $shift_sdc
estimate_parasitics -placement
pad_removal $removal_margin $removal_cell $removal_rounds {estimate_parasitics -placement}
report_stage 9_cts.shift
set_dont_use $dont_use_cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
check_supplies
write_stage 9_cts
