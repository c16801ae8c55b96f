source flow/setup.tcl

foreach name {CLOCK_TABLE_DB CLOCK_TABLE_SPEF FUNC_SDC} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}

# sign-off's parasitics go in before the constraints, as sign-off reads them
read_db $::env(CLOCK_TABLE_DB)
set ::clock_tree_built 1
read_spef $::env(CLOCK_TABLE_SPEF)
read_constraints $::env(FUNC_SDC)

set out [open $::env(CLOCK_TABLE_ROWS) w]
proc emit {args} {
  foreach value [lrange $args 3 end] {
    if {![string is double -strict $value]} {
      error "[lindex $args 2]: no figure ($value) in [join $args { }]"
    }
  }
  puts $::out [join $args \t]
}

set block [ord::get_db_block]
proc master_of {pin} {
  [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster
}

# the top's own registers by clock, early and late arrival of the active edge; a register on the
# falling edge counts from that edge, half a period in, as every clock has a 50% waveform
foreach clock {clk pclk tck} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach {edge offset} [list -rise_clock 0.0 -fall_clock $half] {
    foreach pin [all_registers $edge $clock -clock_pins] {
      set master [master_of $pin]
      if {[$master isBlock]} {
        continue
      }
      emit register $clock [get_full_name $pin] [expr {[get_property $pin arrival_min_rise] - $offset}] \
        [expr {[get_property $pin arrival_max_rise] - $offset}]
    }
  }
}

# tile and SRAM clock pins, with the rising slew at the tile's
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "srr_tile"} {
    set names clk
  } elseif {$master eq "fakeregfile_128x64"} {
    set names {wclk rclk}
  } else {
    continue
  }
  foreach name $names {
    set pin [get_pins [$inst getName]/$name]
    emit macro $master [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]
  }
}

# the top's registers on the core ports' paths
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
      continue
    }
    if {[get_property $cell ref_name] in {srr_tile fakeregfile_128x64}} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      lappend found [get_full_name $clock_pin]
    }
  }
  return $found
}

foreach port [get_ports {rast*_valid rast*_data[*] disp*_credit[*]}] {
  foreach clock_pin [register_clock_pins [get_fanout -from $port -endpoints_only]] {
    puts $out [join [list port_register in [get_full_name $port] $clock_pin] \t]
  }
}
foreach port [get_ports {rast*_ready disp*_valid[*] disp*_quad[*]}] {
  foreach clock_pin [register_clock_pins [get_fanin -to $port -startpoints_only]] {
    puts $out [join [list port_register out [get_full_name $port] $clock_pin] \t]
  }
}

puts $out end
close $out
