// both designs power up alike; a register in SAME is equal at every step after the reset
`define SAME(path) \
  if (first) assume (gold.path == mutant.path); \
  if (invariants) assert (gold.path == mutant.path);
`define ALIKE(path) \
  if (first) assume (gold.path == mutant.path);
`define LATCH(path) `SAME(path.u_icg.enable_latch)

module srr_top_miter
  import srr_top_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  input  logic         rast0_valid,
  input  logic [127:0] rast0_data,
  input  logic         rast1_valid,
  input  logic [127:0] rast1_data,
  input  logic         rast2_valid,
  input  logic [127:0] rast2_data,
  input  logic         rast3_valid,
  input  logic [127:0] rast3_data,
  input  logic [1:0]   disp0_credit,
  input  logic [1:0]   disp1_credit,
  input  logic [1:0]   disp2_credit,
  input  logic [1:0]   disp3_credit,
  input  logic [1:0]   disp4_credit,
  input  logic [1:0]   disp5_credit,
  input  logic [1:0]   disp6_credit,
  input  logic [1:0]   disp7_credit,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         tap_tms,
  input  logic         tap_tdi
);

  // the three clocks run free; clk toggles on every step while rst_n is held low for two cycles
  logic phase;
  logic first;
  logic checked;

  formal_clock u_clock (.phase, .first, .checked);

  // PORTS_ONLY keeps the assertions at the ports and the boxes alone; the registers still power up
  // alike, or the unreset ones would differ from the first step
  logic invariants;

`ifdef PORTS_ONLY
  assign invariants = 1'b0;
`else
  assign invariants = checked;
`endif

  always_comb begin
    if (!checked) begin
      assume (clk == phase);
      assume (!rst_n);
    end
  end

  // outputs
  typedef struct packed {
    logic [39:0]  scan_out;
    logic [3:0]   rast_ready;
    logic [7:0][1:0] disp_valid;
    logic [7:0][255:0] disp_quad;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         tap_tdo;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  srr_top gold (
    .*,
    .scan_out (gold_out.scan_out),
    .rast0_ready (gold_out.rast_ready[0]), .rast1_ready (gold_out.rast_ready[1]),
    .rast2_ready (gold_out.rast_ready[2]), .rast3_ready (gold_out.rast_ready[3]),
    .disp0_valid (gold_out.disp_valid[0]), .disp0_quad (gold_out.disp_quad[0]),
    .disp1_valid (gold_out.disp_valid[1]), .disp1_quad (gold_out.disp_quad[1]),
    .disp2_valid (gold_out.disp_valid[2]), .disp2_quad (gold_out.disp_quad[2]),
    .disp3_valid (gold_out.disp_valid[3]), .disp3_quad (gold_out.disp_quad[3]),
    .disp4_valid (gold_out.disp_valid[4]), .disp4_quad (gold_out.disp_quad[4]),
    .disp5_valid (gold_out.disp_valid[5]), .disp5_quad (gold_out.disp_quad[5]),
    .disp6_valid (gold_out.disp_valid[6]), .disp6_quad (gold_out.disp_quad[6]),
    .disp7_valid (gold_out.disp_valid[7]), .disp7_quad (gold_out.disp_quad[7]),
    .apb_prdata (gold_out.apb_prdata), .apb_pready (gold_out.apb_pready),
    .apb_pslverr (gold_out.apb_pslverr), .tap_tdo (gold_out.tap_tdo)
  );

  srr_top_mutant mutant (
    .*,
    .scan_out (mutant_out.scan_out),
    .rast0_ready (mutant_out.rast_ready[0]), .rast1_ready (mutant_out.rast_ready[1]),
    .rast2_ready (mutant_out.rast_ready[2]), .rast3_ready (mutant_out.rast_ready[3]),
    .disp0_valid (mutant_out.disp_valid[0]), .disp0_quad (mutant_out.disp_quad[0]),
    .disp1_valid (mutant_out.disp_valid[1]), .disp1_quad (mutant_out.disp_quad[1]),
    .disp2_valid (mutant_out.disp_valid[2]), .disp2_quad (mutant_out.disp_quad[2]),
    .disp3_valid (mutant_out.disp_valid[3]), .disp3_quad (mutant_out.disp_quad[3]),
    .disp4_valid (mutant_out.disp_valid[4]), .disp4_quad (mutant_out.disp_quad[4]),
    .disp5_valid (mutant_out.disp_valid[5]), .disp5_quad (mutant_out.disp_quad[5]),
    .disp6_valid (mutant_out.disp_valid[6]), .disp6_quad (mutant_out.disp_quad[6]),
    .disp7_valid (mutant_out.disp_valid[7]), .disp7_quad (mutant_out.disp_quad[7]),
    .apb_prdata (mutant_out.apb_prdata), .apb_pready (mutant_out.apb_pready),
    .apb_pslverr (mutant_out.apb_pslverr), .tap_tdo (mutant_out.tap_tdo)
  );

  always_comb begin
    if (checked) begin
      assert (gold_out == mutant_out);
    end
  end

  // boxes: equal inputs at every step, outputs shared
`define BOX(path) \
  assume (gold.path.box_out == mutant.path.box_out); \
  assert (gold.path.box_in == mutant.path.box_in);

  always_comb begin
    `BOX(u_tile0) `BOX(u_tile1) `BOX(u_tile2) `BOX(u_tile3)
    `BOX(u_tile4) `BOX(u_tile5) `BOX(u_tile6) `BOX(u_tile7)
    `BOX(u_apb) `BOX(u_config_pclk) `BOX(u_config_core) `BOX(u_tap)
  end

  // registers of the top's own that no mutant touches
  always_comb begin
    `SAME(u_core_reset_sync.stage1) `SAME(u_core_reset_sync.stage2)
    `SAME(u_ready_reset_sync.stage1) `SAME(u_ready_reset_sync.stage2)
    `SAME(u_pclk_reset_sync.stage1) `SAME(u_pclk_reset_sync.stage2)
    `SAME(accept_gate)
    `SAME(slot_test_active) `SAME(slot_test_write) `SAME(test_fail)

    `SAME(u_mbist.state) `SAME(u_mbist.run_previous) `SAME(u_mbist.address_count)
    `SAME(u_mbist.write_phase) `SAME(u_mbist.tail_count) `SAME(u_mbist.done) `SAME(u_mbist.fail)
    `SAME(u_mbist.u_run_sync.stage1) `SAME(u_mbist.u_run_sync.stage2)
  end
