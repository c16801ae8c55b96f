source flow/srr_tile.settings.tcl

# an outline of its own, sized from the case's netlist
unset floorplan_frozen_core

# a memory that reaches past the top of the core
set floorplan_aspect 0.25
set pins_north_west {a}
set pins_north_east {y}
set pins_south {}
set macro_places {u_ram0 2.0 5.0 R0 u_ram1 2.0 50.0 R0}
