source flow/setup.tcl

read_db $build/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set power_net [lindex $supply_connections 0]
set ground_net [lindex $supply_connections 3]

# M9 straps of each supply net
foreach net [list $power_net $ground_net] {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
}

# Each bump whose centre lies on the die feeds its net at three points along every strap of that
# net under its pad, since the pad touches the strap over its whole width.
set columns [expr {int(floor(($die_width - $bump_offset) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_offset) / $bump_pitch)) + 1}]
set other [expr {$bump_first eq $power_net ? $ground_net : $power_net}]
foreach net [list $power_net $ground_net] {
  dict set points $net {}
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? $other : $bump_first}]
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    set under 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      if {$x1 <= $x - $bump_pad / 2 || $x0 >= $x + $bump_pad / 2} continue
      incr under
      foreach dy [list [expr {-$bump_pad / 3}] 0 [expr {$bump_pad / 3}]] {
        set point_y [expr {min(max($y + $dy, $y0), $y1)}]
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $point_y]
      }
    }
    if {$under < 2} {
      error "bump at $x $y ($net) covers $under M9 straps of its net"
    }
  }
}

set file [open $build/power_sources.toml w]
puts $file "# written by flow/srr_top.sources.tcl from the power grid of $level"
puts $file "\[power\]"
foreach net [list $power_net $ground_net] {
  puts $file "sources.$net = \["
  puts $file "  [join [lsort -unique [dict get $points $net]] ",\n  "]"
  puts $file "\]"
  puts "sources: $net fed at [llength [lsort -unique [dict get $points $net]]] points"
}
close $file
