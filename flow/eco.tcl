source flow/setup.tcl

read_db $build/10_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
read_extraction_rules $platform/rcx_patterns.rules

extract_routed_parasitics
report_stage 11_eco.routed

# each round repairs slew, setup and hold on the extracted wires, routes the touched nets again
# and extracts them, and is taken back if it loses
repair_routed_design $eco_setup_margin $eco_hold_margin $hold_buffer_percent
global_connect
check_supplies
check_placement -verbose

set violations [count_violations $build/reports/11_eco.drc.rpt]
set antennas [check_antennas -report_file $build/reports/11_eco.antenna.rpt]
puts "eco: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the repaired design has $violations violations and $antennas antenna violations"
}

extract_routed_parasitics
report_stage 11_eco
write_stage 11_eco
