source flow/setup.tcl
source flow/srr_top.common.tcl

read_db $build/9_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $max_fanout [current_design]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global route, which must end without overflow
global_route -verbose -congestion_report_file $build/reports/10_route.congestion.rpt
estimate_parasitics -global_routing
report_clock_offsets $build/reports/10_route.clocks.global.rpt
report_stage 10_route.global

# the tree was balanced on estimated wires; its routes move the registers apart again
balance_clock_arrivals $clock_max_skew
estimate_parasitics -global_routing
report_clock_offsets $build/reports/10_route.clocks.even.rpt

# Setup and hold only: slew and load were repaired on the placement, and a second repair_design
# on the global routes buffered some 6,800 long queue and port wires again, which took setup from
# -154 to -893 ps. Setup repair changes a few cells at a time here: sizing the whole design
# together once put in 3,015 buffers and took the incremental route's overflow from 103 to 1,878
# tracks (trial top-14h).
repair_setup_in_steps $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
estimate_parasitics -global_routing
report_clock_offsets $build/reports/10_route.clocks.rpt
report_stage 10_route.repaired

# shift mode in place of the layout constraints
read_sdc -mode shift $shift_sdc
estimate_parasitics -global_routing
pad_removal $removal_margin $removal_cell $removal_rounds {estimate_parasitics -global_routing}
report_stage 10_route.shift
set_dont_use $dont_use_cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
check_supplies
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/10_route.congestion.rpt

# detailed route, which also cures antenna violations at its end
detailed_route -output_drc $build/reports/10_route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [count_violations $build/reports/10_route.drc.rpt]
set antennas [check_antennas -report_file $build/reports/10_route.antenna.rpt]
puts "route: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the routed design has $violations violations and $antennas antenna violations"
}

write_stage 10_route
