source flow/setup.tcl

read_db $build/7_detail.odb
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

check_constraints

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]

set report [open $build/reports/8_timing.rpt.new w]
puts $report "level $level, mode func, corner $corner, ideal clocks, placed"
puts $report [format "core %.3f x %.3f um, utilization %.1f%%, cells %d, SLVT %d (%.1f%%)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100 * $area / $core_area}] \
  $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $report "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "total negative setup slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# registers of each unit, by place
puts $report [format "%-20s %8s %8s %8s %8s %8s" unit registers x_mean y_mean y_min y_max]
foreach pattern $unit_patterns {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {![llength $xs]} {
    error "unit pattern $pattern matches no register"
  }
  puts $report [format "%-20s %8d %8.1f %8.1f %8.1f %8.1f" $pattern [llength $xs] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $report

tee -file $build/reports/8_timing.paths.rpt {report_checks -path_delay max -group_path_count 20 -format end}
tee -file $build/reports/8_timing.paths.rpt -append {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
tee -file $build/reports/8_timing.paths.rpt -append {report_checks -path_delay min -group_path_count 5}
file rename -force $build/reports/8_timing.rpt.new $build/reports/8_timing.rpt
