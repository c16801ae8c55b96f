# floorplan
# the core holds the cells after scan insertion plus 15% for the clock tree and repair, at 58%
# utilization on the routed tile; the outline is 4:1 wide to tall
set floorplan_utilization 0.58
set floorplan_growth 0.15
set floorplan_aspect 4.0
set floorplan_margin 1.08
# The outline was frozen at RTL freeze as 125.604 x 31.590 um, this core in sites and rows. Sized
# from the netlist, it grew to 126.792 um once the dispatch budgets changed synthesis.
set floorplan_frozen_core {2286 109}
set floorplan_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, west to east, with the clock pin between the two halves of the north edge
set pin_layer_north M5
set pin_layer_south M5
set pin_clock clk
set pins_north_west {{in_data 0 63} rst_n in_valid {cfg_test_enable 0 2} scan_en test_mode {scan_in 0 1} {scan_out 0 1}}
set pins_north_east {{scan_in 2 3} {scan_out 2 3} in_credit {in_data 64 127}}
set pins_south {{disp_quad 0 127} {disp_valid 0 1} {disp_credit 0 1} {disp_quad 128 255}}
set macro_places {}

# power grid
# most of the drop lies on the rails between M5 straps, so M5 runs at half the M6 pitch. the M6
# pairs then take a seventh of the M6 tracks that the long east-west wires need; a wider M6 pitch
# put the estimated drop over the tile's 0.6%.
set supply_connections {VDD {^VDD$} power VSS {^VSS$} ground}
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# scan
set scan_enable scan_en
set scan_map {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFLx\1_ASAP7_75t_\2}
}
set scan_exclude {}
set scan_chains {clk {0 1 2 3}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end {*.stage1*}

# placement
# repairs leave out the weak xp cells, which crowd pin access, and flops without a scan twin.
set dont_use_cells {*xp*_ASAP7_* DFFHQx4_* DFFLQx4_*}
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.65
set max_fanout 24

# detailed placement
set max_displacement {20 4}

# timing report, where each unit's registers lie
set unit_patterns {u_input_buffer.* u_test.* u_recirc_buffer.* u_loop.* u_dispatch.*}

# port buffers and clock tree
# the tree is priced on M5, the layer it runs on, in place of the platform's 51 ohm/um estimate.
# skew stays within the 30 ps that sign-off allows between port registers.
set port_buffer BUFx2_ASAP7_75t_R
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 20
set clock_max_slew 45

# timing repair
# hold is repaired at the fast corner with 12 ps in hand: routing takes about 2 ps of it, and flat
# timing reads the tile's hold 4 to 6 ps worse than the tile alone. the hold cell HB1xp67 is freed
# for hold repair alone, since most of the padding sits on the short scan hops, where a single
# delay cell of the smallest area serves.
set setup_margin 20
set hold_margin 12
set hold_cells {HB1xp67_ASAP7_75t_R}
set hold_buffer_percent 30

# routing
set routing_adjustment 0.25

# fill
# plain fillers of each threshold, so that every implant gap closes; decap cells placed after
# routing can break spacing to the wires
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# repair on the routed tile
# only what sign-off or flat timing would fail is repaired here; flat timing takes up to 6 ps of
# the tile's hold
set eco_setup_margin 10
set eco_hold_margin 6
