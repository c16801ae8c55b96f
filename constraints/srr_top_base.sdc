source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# core clock interfaces
set core_outside [at_mean_arrival clk]

# rasterizer ports
set_input_delay {*}$core_outside -max 355 [get_ports {rast*_valid rast*_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rast*_valid rast*_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports rast*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rast*_ready]

# dispatch ports
set_input_delay {*}$core_outside -max 355 [get_ports {disp*_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {disp*_credit[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {disp*_valid[*] disp*_quad[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {disp*_valid[*] disp*_quad[*]}]

# test ports
set_input_delay {*}$core_outside -max 355 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 355 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# APB clock interfaces
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 355 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# test clock interfaces
# tap_tdo leaves on the falling edge of tck and is taken outside on the next rising edge, so its
# 2 ns count from that rising edge.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 2000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 2000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# asynchronous resets
# A reset pin changes at no set time against its clock, so it takes no outside delay. It clears
# the flops of its synchronizers, which time its release, and drops the ready outputs at once,
# so every path from the pin is bounded by one period of its clock and has no hold check. trst_n
# resets the TAP's flops directly, with the same bound.
# The pins count from the clock's own edge, not from a register's arrival: the bound leaves clock
# latency out, and a reference pin would add the whole tree's latency to the pin alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clock crossings
# The configuration handshake (request, acknowledge, the pclk reset and the core's request
# level) crosses through two-flop synchronizers, and the transfer word is held from request
# to acknowledge. Each crossing is bounded by one core period and has no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The memory test run level crosses into clk through a synchronizer, and done and fail come
# back as held levels, fail read only once done is synchronized. Bounded by one core period
# and without hold checks.
set_max_delay 888 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
