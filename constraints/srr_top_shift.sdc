source /opt/signoff/sdc.tcl

# clocks at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift: the tester holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The queue SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan chains by clock: chain 7 is on pclk, the top's other chains and the tiles' on clk
set core_chains {}
for {set index 0} {$index < 40} {incr index} {
  if {$index != 7} {
    lappend core_chains $index
  }
}
set core_scan_in [get_ports [lmap index $core_chains {string cat "scan_in\[$index\]"}]]
set core_scan_out [get_ports [lmap index $core_chains {string cat "scan_out\[$index\]"}]]

# core clock ports at half the shift period
# With test_mode high the core and APB reset synchronizers pass their pins straight through, so
# those reset pins are timed like the other inputs of their clock.
set core_inputs [get_ports {rast*_valid rast*_data[*] disp*_credit[*] rst_n}]
set core_outputs [get_ports {rast*_ready disp*_valid[*] disp*_quad[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 5000 [concat $core_inputs $core_scan_in]
set_input_delay {*}$core_outside -min 0 [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_outside -max 5000 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_outside -min 0 [concat $core_outputs $core_scan_out]

# APB clock ports at half the shift period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# test clock ports
# tap_tdo leaves on the falling edge of tck and is taken outside on the next rising edge, so its
# 2 ns count from that rising edge.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 2000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 2000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# test reset
# trst_n resets the TAP's flops directly, also in shift, where the tester holds it high. As in
# func, it takes no outside delay, its paths are bounded by one tck period and take no hold check.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# reset feedthroughs
# With test_mode high the core and APB reset pins reach rast*_ready and apb_pready through the
# synchronizer bypass and the ready gates alone, with no register between. The tester holds every
# reset pin still through a shift and strobes no ready output, so these port-to-port paths take
# no setup check against the two 5 ns port budgets.
set_false_path -setup -from [get_ports rst_n] -to [get_ports rast*_ready]
set_false_path -setup -from [get_ports presetn] -to [get_ports apb_pready]

# clock crossings
# The configuration handshake crosses through two-flop synchronizers, and the transfer word is
# held from request to acknowledge. Each crossing is bounded by one shift period and has no
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The memory test run level crosses into clk through a synchronizer, and done and fail come
# back as held levels. Bounded by one shift period and without hold checks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
