source flow/setup.tcl

read_db $build/final/$level.odb
set ::clock_tree_built 1
file mkdir $build/views

# a copy of a constraints file without its set_driving_cell commands, and with each file that it
# sources from constraints/ copied the same way
proc copy_without_drivers {file folder} {
  set input [open $file]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> command sourced]} {
      set line "$command[copy_without_drivers $sourced $folder]"
    }
    if {[regexp {set_driving_cell} $line]} {
      error "$file: a set_driving_cell that the copy for the views cannot leave out: $line"
    }
    lappend lines $line
  }
  set copy $folder/[file tail $file]
  set output [open $copy w]
  puts $output [join $lines \n]
  close $output
  return $copy
}

# the constraints of one mode, for the hand-off: read with every corner's parasitics, so that each
# budget's reference register is the one nearest the mean clock arrival at every corner
if {[info exists ::env(VIEW_MODE)]} {
  foreach name $corner {
    read_spef -corner $name $build/$level.$name.spef
  }

  # shift mode's scan enable reaches the tiles' scan_en pins, and the timer warns that a tile's
  # model cannot show what that constant does inside it; the written constraints are the same
  # either way, so the warning does not stop the reading
  allow_tied_model_pins
  read_constraints $::env(MODE_SDC)
  write_sdc $build/$level.$::env(VIEW_MODE).sdc
} else {
  # the views' constraints leave the port drivers out, so that the model does not count the clock
  # port's driver into every arc. each corner is written in a session of its own, since with
  # several loaded every view gets the slow clock-to-output.
  set ::env(TIMING_VIEW) 1
  read_constraints [copy_without_drivers $::env(SDC) $build/views]
  source $platform/setRC.tcl
  read_extraction_rules $platform/rcx_patterns.rules

  extract_parasitics
  write_spef $build/$level.$corner.spef
  read_spef $build/$level.$corner.spef

  write_timing_model -library_name ${level}_$corner $build/$level.$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    write_verilog $build/$level.v
  }

  # the mean clock arrival at the registers, from which the port budgets count
  set report [open $build/views/$level.$corner.clocks w]
  foreach clock [all_clocks] {
    puts $report "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
  }
  close $report
}
