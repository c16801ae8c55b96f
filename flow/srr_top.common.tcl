proc pin_arrival {pin kind} {
  return [get_property [get_pins $pin] arrival_${kind}_rise]
}

# mean arrival at the top's own register clock pins: latest at the slow corner, earliest at the fast
proc register_arrivals {clock} {
  set block [ord::get_db_block]
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set count [llength $late]
  return [list [expr {[tcl::mathop::+ {*}$late] / $count}] [expr {[tcl::mathop::+ {*}$early] / $count}] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# where the tiles' clock pins and the SRAMs' stand against the register arrival
proc report_clock_offsets {file} {
  global tile_cell sram_cell sram_clock_pins
  set report [open $file w]
  lassign [register_arrivals clk] late early late_min late_max early_min early_max
  puts $report [format "clk registers: mean %.1f ps slow, %.1f ps fast; spread %.1f to %.1f slow, %.1f to %.1f fast" \
    $late $early $late_min $late_max $early_min $early_max]
  puts $report [format "%-24s %10s %10s %12s %12s" pin slow_ps fast_ps ahead_slow ahead_fast]
  foreach inst [lsort -dictionary -index 0 [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] $inst}]] {
    lassign $inst name inst
    set master [[$inst getMaster] getName]
    if {$master eq $tile_cell} {
      set pins clk
    } elseif {$master eq $sram_cell} {
      set pins $sram_clock_pins
    } else {
      continue
    }
    foreach pin $pins {
      set slow [pin_arrival $name/$pin max]
      set fast [pin_arrival $name/$pin min]
      puts $report [format "%-24s %10.1f %10.1f %12.1f %12.1f" $name/$pin $slow $fast \
        [expr {$late - $slow}] [expr {$early - $fast}]]
    }
  }
  close $report
  foreach command {
    {report_clock_latency -digits 1}
    {report_clock_latency -include_internal_latency -digits 1}
    {report_clock_skew -digits 1}
    {report_clock_skew -hold -digits 1}
    {report_clock_skew -include_internal_latency -digits 1}
    {report_clock_skew -hold -include_internal_latency -digits 1}
  } {
    tee -file $file -append $command
  }
}

# Delay cells go in front of the asynchronous reset pins whose removal check misses the margin,
# one more in each round, since a whole hold repair in shift mode also pads the core reset's way
# into every register.
proc pad_removal {margin cell rounds estimate} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach name {RESETN SETN} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$name"]]
      }
    }
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set late [lsearch -all -inline -not [lmap pin $pins {expr {[get_property $pin slack_min] < $margin ? $pin : ""}}] {}]
    if {![llength $late]} break
    foreach pin $late {
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name removal_delay -net_name removal_net
      incr added
    }
    {*}$estimate
  }
  puts "removal: $added delay cells, [llength $late] pins still under $margin ps"
}
