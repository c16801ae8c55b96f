# floorplan
# Eight tiles stand in one row along the south side, over a strip of rows for the dispatch port
# buffers. The band over them holds a queue slot above each tile and the ingress, register block
# and test logic at the centre. Its height is the SRAM's plus rows for the slot's read registers
# under the SRAMs and rows for the queue buses over them.
set floorplan_site asap7sc7p5t

# The margin is a whole multiple of 0.432 um, the common step of the sites and the M5 tracks, and
# the tile pitch is rounded up to whole M5 tracks, so the tiles land exactly where the script puts
# them and their pins on track. The channel is the least one.
set floorplan_margin 1.296
set tile_cell srr_tile
set tile_count 8
set tile_channel 4.32
set dispatch_rows 8
set sram_cell fakeregfile_128x64
# The slot rows under the SRAMs carry each slot's read data from its pair to the tile's input pins,
# which spread over the whole tile, and every wire that passes under an SRAM has these rows alone
# on M2 and M4. At 16 rows the rows under slot 3's and slot 4's inner SRAMs overflowed at global
# route. 24 rows alone (trial top-15a) moved the first global route's overflow at placement seeds
# 1 to 3 from 89, 139 and 83 tracks to 96, 84 and 77; with the turned SRAMs below as well (trial
# top-15c) it was 29, 43, 90 and 77 at seeds 1 to 4, against 89, 139, 83 and 140.
set slot_rows_under_sram 24
# The rows over the SRAMs carry the queue buses east and west of the ingress and the rasterizer
# inputs as they spread from the north centre. At 32 rows global routing found 2,002 tracks for
# 2,882 nets across the edges of the ingress, and each row adds about 26 tracks there. Eight of
# the 80 moved under the SRAMs (trial top-12j) overflowed at the port strip instead; the band's
# height stays, so the 8 rows that the slot rows took come from here.
set bus_rows_over_sram 72

# The two SRAMs of a slot stand side by side about the tile's centre line, the west one mirrored,
# so that both pin edges face the write and read registers in the gap between them.
set sram_gap 21.6
# The pairs of slots 3 and 4, on either side of the ingress, move to the outer ends of their
# tiles. An SRAM closes M2 to M4 over its 33.6 um, so a pair in the ingress's way left the nets
# between the ports, the neighbour unit, the arbiter and D1 only M6 across it: global routing of
# run top-06 overflowed on 6,426 gcell edges, all about these two pairs. The pair's centre moves
# by this much from its tile's centre (west negative); the pair's middle stays over its tile.
set sram_pair_shift {3 -60.0 4 60.0}
set sram_west u_lo
set sram_east u_hi
# With the pair at the tile's end, the inner SRAM's 64 bits ran back through the gap and under
# that SRAM to the pins along the rest of the tile: about 100 wires under an SRAM 8.4 um wide,
# where the slot rows are the only way on M2 and M4. Turned outward, the inner SRAM of slots 3 and
# 4 faces the ingress and sends its read data straight along its tile; its write data come from
# the ingress on that side. The ingress keeps this much room beside an SRAM whose pins face it.
set sram_pins_outward {3 u_hi 4 u_lo}
set sram_pin_room 10.8
set sram_track_layer M5
set sram_track_pin wdata_in[0]

# No rows within 2.16 um of a macro beside it, so that the channels between tiles stay empty and
# the SRAMs' pin edges keep room for their wires.
set macro_halo {2.16 0.54}
set tile_grid_halo 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
# Rasterizer, register, test and clock ports sit at the north centre with clk in the middle.
# Dispatch ports and the tiles' scan ports sit straight under or over their tile pins. The
# top's own core chain ports start at the centre and move over their chains at placement.
set pin_layer M5
set pin_pitch 0.144
set pin_clock clk
set pins_centre_west {
  rast0_valid {rast0_data 0 127} rast0_ready rast1_valid {rast1_data 0 127} rast1_ready
  {scan_in 0 7} {scan_out 0 7} scan_en test_mode tck tap_tms tap_tdi tap_tdo trst_n rst_n
}
set pins_centre_east {
  pclk presetn apb_psel apb_penable apb_pwrite {apb_paddr 0 11} {apb_pwdata 0 31} {apb_prdata 0 31}
  apb_pready apb_pslverr rast2_valid {rast2_data 0 127} rast2_ready rast3_valid {rast3_data 0 127} rast3_ready
}

# power grid
# Rails and the M6 straps repeat the tile's own pattern in the band. M7 straps cross the
# whole core and drop onto the tiles' M6 pins, M5 straps over each SRAM reach its M4 stripes, and
# M8 and M9 meshes carry the supply from the bumps.
set supply_connections {VDD {^VDD$} power VSS {^VSS$} ground}
set rail_width 0.018
set rail_pitch 0.54
# The band's M5 straps stand four times the tile's pitch apart. Each joins every rail of its net
# with a via whose M4 pad closes one M4 track, and at 5.4 um most of the ingress's global-route
# overflow stood on those columns (trials top-17l to top-17n).
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m5_sram {width 0.12 spacing 0.264 pitch 1.536 offset 0.3}
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.35}
set strap_m8 {width 1.6 spacing 4.65 pitch 12.5 offset 2.0}
set strap_m9_width 1.6

# Vias above M6 need wider cut pitches than the grid generator's default to keep the via spacing
# rules of the kit.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Bumps on a 50 um grid from 25 um off the lower left corner, VDD and VSS alternating along rows
# and columns, each pad 25 um across. The M9 straps come in pairs every quarter bump pitch, so
# every pad covers two straps of its own net.
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 25.0
set bump_first VDD

# scan
# The reset synchronizers and the test access port stay out of the chains: the synchronizers'
# flops have an asynchronous clear, and the TAP runs on the test clock that controls the chains.
set scan_enable scan_en
set scan_map {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFLx\1_ASAP7_75t_\2}
}
set scan_exclude {u_core_reset_sync.* u_pclk_reset_sync.* u_tap.*}
set scan_chains {clk {0 1 2 3 4 5 6} pclk {7}}
set top_core_chains {0 1 2 3 4 5 6}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_end {*.stage1*}
# Each clock gate's flops follow each other in a chain: in trial top-12a hold repair padded a third
# of the 4,526 scan hops between flops on different clock leaves, and none of the 3,788 on one.
set scan_group_by_gate 1

# placement
# Repairs leave out the weak xp cells, which crowd pin access, and flops without a scan twin.
set dont_use_cells {*xp*_ASAP7_* DFFHQx4_* DFFLQx4_*}
set signal_layers M2-M7
set clock_layers M4-M7
# The ingress beside slot 4's SRAMs is where detailed routing fails first, at 130% of what it can
# fill at 0.6; a lower target spreads the ingress over more of the band.
set place_density 0.5
set max_fanout 24
set port_buffer BUFx4_ASAP7_75t_R
# Nets whose pins lie further apart than this along the band keep to M4-M7. The bar stands above
# the ingress's width (183.6 um), so that the crossbar's and the neighbour unit's wires, which
# cross the ingress's centre some 1,600 times at global route, may take M2 and M3 there. At 60 um
# (1,636 nets) the incremental global route overflowed by 24, 9, 7 and 17 tracks at placement seeds
# 1 to 4; at 190 um (23 nets) by 5, 10, 4 and 8, with setup at global route as before (trial
# top-21a).
set long_net_length 190.0
set long_net_layers M4-M7

# The D2 register of each far queue stands 60% of the way from the ingress at the die's centre
# to its slot, in the rows over the SRAMs, which leaves D1 free to settle between the arbiter and
# D2. Queues whose slot lies within 150 um of the ingress, and every D1, are left to the placer,
# because guide boxes in the ingress close its rows to the other cells.
set bus_register_place 0.6
set bus_register_reach 150.0
set bus_register_width 16.0
# A guide box stands at least this far from an SRAM pair: queue 2's box, at 60%, fell over slot
# 3's pair once that moved west, and crowded its gap.
set bus_register_clearance 4.0

# The ingress (the rasterizer ports' entry buffers, the neighbour unit, the arbiter and every
# queue's D1) stands in the band between slot 3's and slot 4's SRAM pairs, from the SRAMs' lower
# edge to the port strip under the north edge and beside the strip up to that edge, so that only
# the queue buses cross the pairs. Its cells are found by name and, for the unnamed logic, by the
# nearest named cell that each drives, up to this many levels back. At 8 levels the neighbour
# unit's compare chains were left out and spread over both pairs (trial top-13a).
set ingress_patterns {{^g_port\[} {^u_neighbour\.} {^u_arbiter\.} {^g_distribution\[\d+\]\.u_distribution\.d1_}}
set ingress_margin 3.0
set ingress_depth 64
# sites kept free on each side of an ingress cell, which holds the crossbar's pins apart
set ingress_padding 1
# The D1 registers of the four western queues stand in a column this wide at the ingress's west
# edge, those of the eastern queues at its east edge.
set d1_register_pattern {^g_distribution\[(\d+)\]\.u_distribution\.(d1_|u_d1_gate)}
set d1_column_width 12.0
# The rasterizer ports' first registers and their pins' buffers stand in a strip under the pins,
# so that the way in from each pin is short: the strip is as wide as the ports' pins and some
# margin, this many um high under the core's north edge. At 5.4 um the buffers did not fit.
# The port's index is the pattern's first group; port i's pins are the bus rast<i>_data.
set port_register_pattern {^g_port\[(\d+)\]\.u_port\.r1_}
set port_register_bus rast%d_data
set port_strip_height 8.1
set port_strip_margin 1.0

# The SRAMs' write masks are held at one. A tie cell for every pin (1,036) crowded the pin gaps
# (run top-08b: 663 routing violations), and one tie cell behind a tree of 386 buffers broke the
# slew limit; a tie cell for each run of eight pins, 0.5 um off the pin edge, needs no buffer.
set mask_tie_cell TIEHIx1_ASAP7_75t_R
set mask_tie_pin wmask_in
set mask_tie_group 8
set mask_tie_offset 0.5

# detailed placement
set max_displacement {20 4}

# timing report, where each unit's registers lie
set unit_patterns {
  g_port* u_neighbour.* u_arbiter.* u_config_core.* u_config_pclk.* u_apb.* u_tap.* u_mbist.*
  g_distribution*0*.u_distribution.* g_distribution*1*.u_distribution.* g_distribution*2*.u_distribution.* g_distribution*3*.u_distribution.*
  g_distribution*4*.u_distribution.* g_distribution*5*.u_distribution.* g_distribution*6*.u_distribution.* g_distribution*7*.u_distribution.*
  u_slot0.* u_slot1.* u_slot2.* u_slot3.* u_slot4.* u_slot5.* u_slot6.* u_slot7.*
}

# clock tree
# The core clock enters at the north centre and runs along the band on a balanced trunk that
# halves the row of tiles at each level, so every tap over a tile centre sees the same wire and
# buffers. Segments longer than the reach get a repeater at their middle. Under each tap the tree
# builder takes the tile's clock pin early by the tile's insertion delay from its timing view.
# The trunk stands this many rows under the north edge of the core, over the queue buses.
set clock_wire_layer M5
# Clock buffers are LVT: with RVT ones the registers' mean arrival was 689 ps at SS after the tree
# (run top-08), and 5% of derate on that much insertion is some 30 ps of every uncommon path; with
# LVT ones it was 560 ps (trial top-12a).
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_trunk_layers M6-M7
set clock_trunk_reach 150.0
set clock_trunk_rows 6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder keeps part of clock_max_skew as a reserve for what cells and routing add. At 20 ps
# it took the whole limit as that reserve and built skew on purpose, and the routed tree spread
# 62.5 ps (release 9.0); at 70 ps it builds a balanced tree with fewer leaves (trial top-29b).
# The routed tree's repair after global route works to the same limit, and the eco stage's leaf
# balance then narrows the registers' spread.
set clock_max_skew 70
set clock_max_slew 45

# The queue SRAMs hold their inputs for 50 ps after the clock at every corner, so their clock
# pins hang on a branch of their own that arrives this much ahead of the registers at the fast
# corner, where hold binds.
set sram_clock_pins {wclk rclk}
set sram_clock_lead 50
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_reach 40.0
# Where the nearest tree net still leads by more than that, delay cells go ahead of the branch
# buffer. The pairs of slots 3 and 4 stand at their tiles' outer ends, where the nearest net was the
# tap's own: their SRAMs led the registers by 73 to 89 ps at the fast corner after global route
# (run top-18), and hold repair put 385 buffers on their read data.
set sram_clock_delay_cell BUFx2_ASAP7_75t_L
set sram_clock_delay_limit 8

# timing repair
# Hold is repaired at the fast corner with 5 ps in hand for routing and extraction, since sign-off
# read hold within 6 ps of the flow on the first routed top and 10 ps put some 12,000 hold buffers
# into the ingress. The hold cell HB1xp67 is freed for hold repair alone.
set setup_margin 15
set slew_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R}
set hold_buffer_percent 30

# In shift mode the reset pins pass the synchronizers and are timed as data, with a removal check
# at the synchronizers that the layout constraints leave out. Those pins get delay cells alone: a
# whole hold repair in shift mode also pads the core reset's way into every register through the
# bypass, and 4,569 such buffers took func setup on the reset's own paths to -189 ps once extracted.
set shift_sdc constraints/srr_top_shift.sdc
set removal_cell HB1xp67_ASAP7_75t_R
set removal_rounds 8
# Sign-off read 1.9 ps of removal slack from presetn at the pclk reset synchronizer at FF, where
# the estimate at global route had it above 5 ps (run top-17), so these pins are padded to 10 ps.
set removal_margin 10

# routing
# signals and clocks stay on M2 to M7, under the M8 and M9 supply meshes
set routing_adjustment 0.25

# fill
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Clock leaves on the routed top: leaves whose registers lie outside a window of this width (ps, at
# the slow corner on the flow's extraction) around the registers' median arrival take a slower or
# faster threshold voltage of the same cell, the leaf buffer first and then the buffer ahead of it.
# The flow's extraction reads the core clock's registers some 5% later than sign-off.
set clock_balance_clock clk
set clock_balance_window 12
set clock_balance_rounds 6
set clock_balance_least_gain 0.1
set clock_balance_vt_pattern {^(.*_ASAP7_75t_)(R|L|SL)$}
set clock_balance_vts {R L SL}

# repair on the routed top
set eco_setup_margin 20
set eco_hold_margin 5

# slew patch after the eco stage: nets within 10% of the library's 320 ps slew limit at the slow
# corner are mended one by one; wires over 60 um get a buffer half way, shorter ones a stronger
# driver. More than 40 such nets stop the stage: the repairs before it should have mended them.
set slew_patch_limit 320
set slew_patch_share 0.9
set slew_patch_long_wire 60.0
set slew_patch_max_nets 40
set slew_patch_buffer BUFx12f_ASAP7_75t_R
set slew_patch_upsize {BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx10
  BUFx8 BUFx12f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f INVx1 INVx3 INVx2 INVx4 INVx3 INVx5
  INVx4 INVx6 INVx5 INVx8 INVx6 INVx8 INVx8 INVx11 INVx11 INVx13}
