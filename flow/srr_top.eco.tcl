source flow/setup.tcl
source flow/srr_top.common.tcl

read_db $build/10_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
read_extraction_rules $platform/rcx_patterns.rules

extract_routed_parasitics
report_clock_offsets $build/reports/11_eco.clocks.routed.rpt
report_stage 11_eco.routed

# Clock leaves on the extracted wires. The tree is balanced on estimated wires, and on the routed
# top of release 7.0 sign-off read the core clock's registers 27.3 ps apart at SS (run top-21),
# against the tree's 20 ps target. Within one leaf buffer's registers the arrivals lay within 3.4
# ps; the spread was between the leaves (the eastern slots' and distribution's earliest, the port
# FIFOs' latest), and this stage's extraction read each leaf's mean within 1.5 ps (one standard
# deviation) of sign-off's after a common offset. A leaf buffer, or the buffer ahead of it, may take
# the same cell at another threshold voltage, which has the same footprint and pins: the wires stay
# as they are, and its registers move by some -7 to +12 ps. On the release 7.0 layout 153 cells
# changed, and sign-off's spread fell to 17.8 ps with setup and hold as before (run top-22).

# register clock pins of a clock by the buffer that drives them; a buffer whose net also reaches a
# block (a tile or an SRAM) is left out
proc clock_leaves {clock} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set driver NULL
        break
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} continue
    dict lappend leaves [$driver getName] $pin
  }
  return $leaves
}

# the buffer ahead of a leaf, where every load of its net is a leaf of the dictionary
proc leaf_parent {leaves leaf} {
  set block [ord::get_db_block]
  set net [[[$block findInst $leaf] findITerm A] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dict exists $leaves [[$iterm getInst] getName]]} {
      return ""
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    return ""
  }
  return [$driver getName]
}

# earliest and latest arrival of a leaf's registers
proc leaf_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# how far a leaf's registers lie outside the window
proc leaf_excess {range low high} {
  lassign $range first last
  return [expr {max(0.0, $last - $high) + max(0.0, $low - $first)}]
}

# the same cell at the next threshold voltage, slower (step 1) or faster (step -1), or ""
proc threshold_step {inst step} {
  global clock_balance_vt_pattern clock_balance_vts
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  if {![regexp $clock_balance_vt_pattern [$master getName] -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $clock_balance_vts $vt] - $step}]
  if {$index < 0 || $index >= [llength $clock_balance_vts]} {
    return ""
  }
  set cell $base[lindex $clock_balance_vts $index]
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    return ""
  }
  return $cell
}

# Leaves whose registers lie outside a window of the given width around the registers' median
# arrival are moved toward it, the leaf buffer first and then the buffer ahead of it, one
# threshold step a round, each step kept only where it takes the leaves it moves nearer the window.
proc balance_clock_leaves {clock window rounds least_gain} {
  set block [ord::get_db_block]
  set leaves [clock_leaves $clock]
  set arrivals {}
  foreach {leaf pins} $leaves {
    lappend arrivals {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set low [expr {$median - $window / 2.0}]
  set high [expr {$median + $window / 2.0}]
  puts [format "clock balance: %d leaves, %d registers of %s, %.1f to %.1f ps (spread %.1f), median %.1f; window %.1f to %.1f ps" \
    [dict size $leaves] [llength $arrivals] $clock [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $median $low $high]
  set children [dict create]
  foreach leaf [dict keys $leaves] {
    set parent [leaf_parent $leaves $leaf]
    if {$parent ne ""} {
      dict lappend children $parent $leaf
    }
  }
  set moves {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ranges [dict map {leaf pins} $leaves {leaf_range $pins}]
    set outside {}
    dict for {leaf range} $ranges {
      set excess [leaf_excess $range $low $high]
      if {$excess > 0} {
        lappend outside [list $leaf $excess [expr {[lindex $range 1] > $high ? -1 : 1}]]
      }
    }
    set changed 0
    set moved {}
    foreach entry [lsort -real -decreasing -index 1 $outside] {
      lassign $entry leaf excess step
      set parent [leaf_parent $leaves $leaf]
      foreach inst [list $leaf $parent] {
        if {$inst eq "" || $inst in $moved} continue
        set cell [threshold_step $inst $step]
        if {$cell eq ""} continue
        set group [expr {$inst eq $leaf ? [list $leaf] : [dict get $children $inst]}]
        set before 0.0
        foreach member $group {
          set before [expr {$before + [leaf_excess [dict get $ranges $member] $low $high]}]
        }
        set old [[[$block findInst $inst] getMaster] getName]
        replace_cell $inst $cell
        set after 0.0
        set new_ranges {}
        foreach member $group {
          set range [leaf_range [dict get $leaves $member]]
          lappend new_ranges $member $range
          set after [expr {$after + [leaf_excess $range $low $high]}]
        }
        if {$after < $before - $least_gain} {
          lappend moves [list $inst $old $cell]
          lappend moved $inst
          set ranges [dict merge $ranges $new_ranges]
          incr changed
          break
        }
        replace_cell $inst $old
      }
    }
    set total 0.0
    dict for {leaf range} $ranges {
      set total [expr {$total + [leaf_excess $range $low $high]}]
    }
    puts [format "clock balance: round %d, %d leaves outside, %d cells changed, %.1f ps outside in all" \
      $round [llength $outside] $changed $total]
    if {!$changed} break
  }
  foreach move $moves {
    puts "clock balance: [join $move { }]"
  }
  set arrivals {}
  foreach {leaf pins} $leaves {
    lappend arrivals {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock balance: %d cells changed; registers %.1f to %.1f ps, spread %.1f ps" \
    [llength $moves] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

if {[info exists clock_balance_clock]} {
  balance_clock_leaves $clock_balance_clock $clock_balance_window $clock_balance_rounds $clock_balance_least_gain
  report_clock_offsets $build/reports/11_eco.clocks.rpt
}

# each round repairs slew, setup and hold on the extracted wires, routes the touched nets again
# and extracts them, and is taken back if it loses
repair_routed_design $eco_setup_margin $eco_hold_margin $hold_buffer_percent
global_connect
check_supplies
check_placement -verbose

set violations [count_violations $build/reports/11_eco.drc.rpt]
set antennas [check_antennas -report_file $build/reports/11_eco.antenna.rpt]
puts "eco: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the repaired design has $violations violations and $antennas antenna violations"
}

extract_routed_parasitics
report_stage 11_eco
write_stage 11_eco
