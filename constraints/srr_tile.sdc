source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drivers and loads
# the timing views are written without drivers, because the model would add the clock port's
# driver to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# slot interface
# inputs leave registers of the slot just north of the tile, and in_credit returns to the slot's
# credit counter. the 300 ps outside comes from the top floorplan and is checked by flat timing.
set slot_inputs [get_ports {rst_n in_valid in_data[*] cfg_test_enable[*]}]
set_input_delay {*}$outside -max 300 $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs
set_output_delay {*}$outside -max 300 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# dispatch interface
# outputs reach the top's dispatch ports, which keep 400 ps outside, and credits come back from
# them. the 300 ps outside comes from the top floorplan and is checked by flat timing.
set_input_delay {*}$outside -max 300 [get_ports {disp_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_credit[*]}]
set_output_delay {*}$outside -max 300 [get_ports {disp_valid[*] disp_quad[*]}]
set_output_delay {*}$outside -min 0 [get_ports {disp_valid[*] disp_quad[*]}]

# test interface
# scan_en and test_mode are left free here, so that the layout also repairs shift paths; the
# mode files hold them by case analysis.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
