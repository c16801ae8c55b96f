source flow/setup.tcl

read_db $build/6_scan_stitch.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# repair of the chain wires
estimate_parasitics -placement
repair_design
global_connect
check_supplies

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

report_design_area
write_stage 7_detail
