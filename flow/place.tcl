source flow/setup.tcl

read_db $build/4_scan_swap.odb
read_constraints $::env(SDC)
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -density $place_density

# repair of slew, load and fanout, which also gives scan_en its own tree
estimate_parasitics -placement
repair_design
global_connect
check_supplies

report_design_area
write_stage 5_place
