set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set tile_cell srr_tile

set report [open $report_file w]
proc note {message} {
  puts $message
  puts $::report $message
}

# libraries of one corner; the tile is read as its netlist, never as its timing view
set kind [dict get {slow SLOW fast FAST} $corner]
foreach library [concat $::env(${kind}_LIBS) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design srr_top

# parasitics: the top's own, then the tile's under each copy
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == $tile_cell" *]
if {![llength $tiles]} {
  error "no instance of $tile_cell in the top"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
note "flat timing at the $corner corner: [llength $tiles] tiles, [file tail $::env(FLAT_TOP_NETLIST)], [file tail $::env(FLAT_TILE_NETLIST)]"

# the tiles' pins, by direction, without the clock
set into {}
set out_of {}
foreach tile $tiles {
  foreach pin [get_pins [get_full_name $tile]/*] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}

# worst paths into and out of the tiles, setup and hold
set failed 0
foreach {label pins} [list "into the tiles" $into "out of the tiles" $out_of] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      note "FAIL $check $label: no constrained path crosses the tile boundary"
      incr failed
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set negative 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr negative
      }
    }
    set line [format "%s %s: worst slack %.1f ps, %s -> %s, %d of %d endpoints negative" $check $label $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $negative [llength $paths]]
    if {$slack < 0} {
      note "FAIL $line"
      incr failed
    } else {
      note $line
    }
    tee -file $report_file.paths -append [list report_checks -through $pins -path_delay $delay -group_path_count 5 -format end]
  }
}

note "flat timing $corner: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed of 4)"
close $report
exit [expr {$failed ? 1 : 0}]
