set mode $::env(FLAT_MODE)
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

# The port budgets count from the register nearest the mean clock arrival, which the layout and
# sign-off take over the top's own registers, the tiles being macros there. The tiles' clock
# entries are disabled while the constraints are read, so that the mean leaves out the tiles'
# registers, and enabled again for the timing.
set clock_entries {}
foreach tile $tiles {
  set net [get_nets -quiet [get_full_name $tile]/clk]
  set entries [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $entries]} {
    error "no clock entry inside [get_full_name $tile]"
  }
  lappend clock_entries {*}$entries
}
set_disable_timing $clock_entries
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
unset_disable_timing $clock_entries
note "flat timing in $mode mode at the $corner corner: [llength $tiles] tiles, [file tail $::env(FLAT_TOP_NETLIST)], [file tail $::env(FLAT_TILE_NETLIST)], [file tail $::env(FLAT_SDC)]"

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

set failed 0

# reference registers of the port budgets, as the constraints were read
write_sdc $report_file.sdc
set anchors {}
set unread 0
set sdc [open $report_file.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[string first -reference_pin $line] < 0} continue
  if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set anchors $clock $pin 1
  } else {
    incr unread
  }
}
close $sdc
set tile_names [lmap tile $tiles {get_full_name $tile}]
set inside 0
set references 0
dict for {clock pins} $anchors {
  foreach pin [dict keys $pins] {
    incr references
    set tile [lindex [split $pin /] 0]
    if {$tile in $tile_names} {
      note "port budgets of $clock count from $pin, a register of $tile"
      incr inside
    } else {
      note "port budgets of $clock count from $pin"
    }
  }
}
if {$unread || ![dict size $anchors]} {
  note "FAIL port budgets: [dict size $anchors] clocks count from a register, $unread lines with a reference pin not read"
  incr failed
} elseif {$inside} {
  note "FAIL port budgets: $inside of $references reference registers lie inside a tile"
  incr failed
}

proc path_line {check label path} {
  format "%s %s: worst slack %.1f ps, %s -> %s" $check $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# worst paths of the whole hierarchy
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    note "FAIL $check overall: no constrained path"
    incr failed
    continue
  }
  set line [path_line $check overall [lindex $paths 0]]
  if {[get_property [lindex $paths 0] slack] < 0} {
    note "FAIL $line"
    incr failed
  } else {
    note $line
  }
  tee -file $report_file.paths -append [list report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded]
}

# worst paths into and out of the tiles, setup and hold; the worst between registers alone is
# listed too, since a port's figure moves with the register that its budget counts from
set registers [all_registers]
foreach {label pins side} [list "into the tiles" $into -from "out of the tiles" $out_of -to] {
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
    set line [format "%s, %d of %d endpoints negative" [path_line $check $label $worst] $negative [llength $paths]]
    if {$slack < 0} {
      note "FAIL $line"
      incr failed
    } else {
      note $line
    }
    tee -file $report_file.paths -append [list report_checks -through $pins -path_delay $delay -group_path_count 5 -format end]

    set inner [find_timing_paths $side $registers -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $inner]} {
      note "  [path_line $check "$label between registers" [lindex $inner 0]]"
    }
  }
}

note "flat timing $mode $corner: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed of 7)"
close $report
exit [expr {$failed ? 1 : 0}]
