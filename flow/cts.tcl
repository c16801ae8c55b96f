source flow/setup.tcl

read_db $build/7_detail.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $max_fanout [current_design]

# a buffer at every port, so that the top sees one known cell at each pin
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement -max_displacement $max_displacement

build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints
estimate_parasitics -placement

report_stage 9_cts.tree
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage 9_cts
write_stage 9_cts
