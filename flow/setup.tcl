set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)
source tools/router.tcl

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
proc corner_libraries {corner} {
  set kind [dict get {slow SLOW typical TYPICAL fast FAST} $corner]
  set macros [expr {[info exists ::env(MACRO_${kind}_LIBS)] ? $::env(MACRO_${kind}_LIBS) : ""}]
  return [concat $::env(${kind}_LIBS) $macros]
}

# corners
# from the clock tree on, the slow and fast corners are timed in one session. the fast library's
# XNOR2 and XOR2 lack an arc group that the slow one has (STA-1122); the timer passes it by, and
# the warning would otherwise stop the reading of the constraints.
if {[llength $corner] > 1} {
  suppress_message STA 1122
  define_corners {*}$corner
  foreach name $corner {
    foreach library [corner_libraries $name] {
      read_liberty -corner $name $library
    }
  }
} else {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}
set_dont_use $dont_use_cells

# constraints are read with warnings as errors, so that a name that matches nothing stops the stage.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set warnings [regexp -all -line {^\[?(WARNING|Warning|ERROR|Error)} $messages]
  if {$warnings} {
    error "$file: $warnings warnings or errors while reading the constraints"
  }
}

proc check_constraints {} {
  tee -variable report {check_setup -verbose}
  if {[regexp -line {^\[?(WARNING|Warning)} $report]} {
    error "check_setup found unconstrained or unclocked parts"
  }
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}

proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
  }
}

# slack by corner, skew and area after a stage, into the stage's report
proc report_stage {name} {
  global build corner
  set file $build/reports/$name.rpt
  set report [open $file w]
  puts $report "stage $name, corners $corner"
  close $report
  foreach scene $corner {
    tee -file $file -append [list report_checks -path_delay max -scenes $scene -group_path_count 5 -format end]
    tee -file $file -append [list report_checks -path_delay min -scenes $scene -group_path_count 5 -format end]
  }
  tee -file $file -append {report_tns -max}
  tee -file $file -append {report_tns -min}
  tee -file $file -append {report_clock_skew}
  tee -file $file -append {report_clock_skew -hold}
  tee -file $file -append {report_design_area}
  tee -file $file -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# violations of the routed design by the router's own checker
proc count_violations {file} {
  drt::check_drc -output_file $file
  set report [open $file]
  set count [regexp -all -line {violation type} [read $report]]
  close $report
  return $count
}
