module srr_tile_test
  import srr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [2:0]        test_enable,
  input  logic              in_valid,
  input  footprint_fields_t in_data,
  output logic              in_ready,
  input  logic              split_taken,
  output logic              split_valid,
  output tile_entry_t       split_entry
);

  logic [63:0] cov_used;
  logic [15:0] quad_any;
  logic [15:0] quad_full;
  logic [3:0] coarse_any;
  logic [3:0] coarse_full;
  logic partial;
  logic fails;

  logic test_valid;
  logic test_fail;
  logic [15:0] test_quads;
  tile_payload_t test_payload;
  logic test_load;
  logic test_clk;

  logic test_empty;
  logic test_leaves;
  logic split_free;
  logic split_load;
  logic split_clk;
  logic [4:0] quad_count;

  // quad coverage, bits above quad 3 ignored at 2x2 rate
  assign cov_used = in_data.rate ? in_data.cov : {48'd0, in_data.cov[15:0]};

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    assign quad_any[q] = |cov_used[4*q +: 4];
    assign quad_full[q] = &cov_used[4*q +: 4];
  end

  // coarse pixel c holds quads 0,1,4,5 shifted by 2*cx + 8*cy at 4x4 rate, quad c at 2x2 rate
  for (genvar c = 0; c < 4; c++) begin : g_coarse
    localparam int BASE = 2 * (c % 2) + 8 * (c / 2);
    logic [3:0] member_any;
    logic [3:0] member_full;

    assign member_any = {quad_any[BASE+5], quad_any[BASE+4], quad_any[BASE+1], quad_any[BASE]};
    assign member_full = {quad_full[BASE+5], quad_full[BASE+4], quad_full[BASE+1], quad_full[BASE]};
    assign coarse_any[c] = in_data.rate ? |member_any : quad_any[c];
    assign coarse_full[c] = in_data.rate ? &member_full : quad_full[c];
  end

  // tests
  assign partial = |(coarse_any & ~coarse_full);
  assign fails = (test_enable[0] & partial) | (test_enable[1] & in_data.disc) | (test_enable[2] & |in_data.boundary);

  // test stage
  assign test_empty = ~|test_quads;
  assign split_free = !split_valid | split_taken;
  assign test_leaves = test_valid & (test_empty | split_free);
  assign in_ready = !test_valid | test_leaves;
  assign test_load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_valid <= 1'b0;
    end else if (in_ready) begin
      test_valid <= in_valid;
    end
  end

  srr_clock_gate u_test_clock_gate (
    .clk       (clk),
    .enable    (test_load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  always_ff @(posedge test_clk) begin
    if (!reset_n) begin
      test_fail <= 1'b0;
      test_quads <= '0;
      test_payload <= '0;
    end else begin
      test_fail <= fails;
      test_quads <= quad_any;
      test_payload.reserved <= in_data.reserved;
      test_payload.disc <= in_data.disc;
      test_payload.rate <= in_data.rate;
      test_payload.y <= in_data.y;
      test_payload.x <= in_data.x;
      test_payload.dzdy <= in_data.dzdy;
      test_payload.dzdx <= in_data.dzdx;
      test_payload.cov <= in_data.cov;
    end
  end

  // split stage: a failing footprint keeps its quad mask, a passing one becomes a single quad
  always_comb begin
    quad_count = '0;
    for (int q = 0; q < QUADS; q++) begin
      quad_count = quad_count + {4'd0, test_quads[q]};
    end
  end

  // a footprint with no coverage is dropped here
  assign split_load = test_leaves & !test_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
    end else if (split_free) begin
      split_valid <= split_load;
    end
  end

  srr_clock_gate u_split_clock_gate (
    .clk       (clk),
    .enable    (split_load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  always_ff @(posedge split_clk) begin
    if (!reset_n) begin
      split_entry <= '0;
    end else begin
      split_entry.split <= test_fail;
      split_entry.count <= test_fail ? quad_count : 5'd1;
      split_entry.mask <= test_fail ? test_quads : 16'd1;
      split_entry.payload <= test_payload;
    end
  end

endmodule
