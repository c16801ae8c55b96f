source flow/setup.tcl

read_db $build/11_eco.odb

# slew patch on the routed top
# Setup repair at global route strings buffers along the band's long buses, and the routed repair
# rounds of the eco stage leave a few of their wires over the library's slew limit, because each
# round that repairs them all at once costs setup elsewhere. Here each net whose slew is within
# the margin of the limit is mended alone: a long wire gets a buffer half way between its driver
# and its loads, and a short one a stronger driver. Only the new and resized cells move, and only
# the touched nets are routed again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_extraction_rules $platform/rcx_patterns.rules
extract_routed_parasitics
report_stage 11_patch.routed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins over the share of the limit that the patch aims at
proc slew_violators {share} {
  set_max_transition [expr {$share * $::slew_patch_limit}] [current_design]
  tee -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    lappend pins $pin
  }
  return $pins
}

proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The timer leaves the arcs of a constant's buffers off, so the slews of the buffer trees that
# repair builds behind tie cells, such as the one on the SRAMs' write masks, are read from the
# delay calculation of each buffer of the tree instead.
proc constant_buffers {} {
  set found {}
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend front $inst
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
            lappend found [$cell getName]
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc constant_slew {name} {
  set input [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set scene {}
  if {[llength $::corner] > 1} {
    # the slow corner, which is named first, gives the slowest edges
    set scene [list -scene [lindex $::corner 0]]
  }
  tee -variable report [list report_dcalc -from $input -to $output -digits 1 {*}$scene]
  set values [regexp -all -inline -line {^(?:Slew|Driver waveform slew) = ([0-9.]+)} $report]
  if {![llength $values]} {
    error "slew patch: no slew in the delay calculation of $name"
  }
  set worst 0
  foreach {line value} $values {
    set worst [expr {max($worst, $value)}]
  }
  return [list [get_full_name [get_nets -of_objects $output]] $worst]
}

proc constant_violators {share} {
  set nets {}
  set buffers [constant_buffers]
  foreach name $buffers {
    lassign [constant_slew $name] net slew
    if {$slew > $share * $::slew_patch_limit} {
      lappend nets $net
      puts [format "slew patch: constant net %s, %.1f ps at its driver %s" $net $slew $name]
    }
  }
  puts "slew patch: [llength $buffers] buffers behind tie cells"
  return $nets
}

set nets {}
foreach pin [slew_violators $slew_patch_share] {
  set net [get_nets -of_objects [get_pins $pin]]
  if {[lsearch -exact $nets [get_full_name $net]] < 0} {
    lappend nets [get_full_name $net]
  }
}
foreach net [constant_violators $slew_patch_share] {
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
puts "slew patch: [llength $nets] nets within [expr {round((1 - $slew_patch_share) * 100)}]% of the limit"
if {[llength $nets] > $slew_patch_max_nets} {
  error "slew patch: [llength $nets] nets to mend, more than the $slew_patch_max_nets that a patch may touch"
}

global_route -start_incremental
set touched {}
set new_cells {}
foreach name $nets {
  set net [$block findNet $name]
  set driver [net_driver [get_nets $name]]
  if {$driver eq ""} {
    error "slew patch: net $name has no driver"
  }
  set driver_iterm [$block findITerm [get_full_name $driver]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  lassign [location $driver_iterm] x0 y0
  set x1 0
  set y1 0
  foreach load $loads {
    lassign [location $load] x y
    set x1 [expr {$x1 + $x / double([llength $loads])}]
    set y1 [expr {$y1 + $y / double([llength $loads])}]
  }
  set inst [$driver_iterm getInst]
  set master [[$inst getMaster] getName]
  set base [regsub {_ASAP7_75t_.*$} $master {}]
  set flavour [regsub {^.*_ASAP7_75t_} $master {}]
  if {$length <= $slew_patch_long_wire && [dict exists $slew_patch_upsize $base]} {
    set stronger [dict get $slew_patch_upsize $base]_ASAP7_75t_$flavour
    replace_cell [$inst getName] $stronger
    lappend new_cells [$inst getName]
    set cell $inst
    puts [format "slew patch: %s, %.1f um of wire, driver %s from %s to %s" $name $length [$inst getName] \
      $master $stronger]
  } else {
    # half way along a long wire, or beside a driver that has no stronger twin
    set share [expr {$length > $slew_patch_long_wire ? 0.5 : 0.0}]
    set x [expr {($x0 + $share * ($x1 - $x0)) / $dbu}]
    set y [expr {($y0 + $share * ($y1 - $y0)) / $dbu}]
    set buffer [insert_buffer -buffer_cell $slew_patch_buffer -net [get_nets $name] -location [list $x $y] \
      -buffer_name slew_patch -net_name slew_patch]
    set cell [$block findInst [get_full_name $buffer]]
    lappend new_cells [$cell getName]
    puts [format "slew patch: %s, %.1f um of wire, buffer %s at (%.1f, %.1f)" $name $length [$cell getName] $x $y]
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

# only the patched cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies
foreach name [lsort -unique $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/11_patch.route.rpt -droute_end_iter 64 -verbose 1
set violations [count_violations $build/reports/11_patch.drc.rpt]
set antennas [check_antennas -report_file $build/reports/11_patch.antenna.rpt]
puts "slew patch: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the patched design has $violations violations and $antennas antenna violations"
}

extract_routed_parasitics
set left [concat [slew_violators 1.0] [constant_violators 1.0]]
report_stage 11_patch
if {[llength $left]} {
  error "slew patch: [llength $left] pins still over the slew limit: [lrange $left 0 4]"
}

write_stage 11_patch
