set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set libraries [expr {$corner eq "fast" ? "$::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)" : "$::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)"}]
foreach library $libraries {
  read_liberty $library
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
