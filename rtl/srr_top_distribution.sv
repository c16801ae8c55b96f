module srr_top_distribution (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         empty
);

  logic d1_valid;
  logic [127:0] d1_data;
  logic d1_clk;
  logic d2_clk;

  srr_clock_gate u_d1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (d1_clk)
  );

  srr_clock_gate u_d2_gate (
    .clk       (clk),
    .enable    (d1_valid),
    .scan_en   (scan_en),
    .gated_clk (d2_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_data <= in_data;
  end

  always_ff @(posedge d2_clk) begin
    out_data <= d1_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      d1_valid <= in_valid;
      out_valid <= d1_valid;
    end
  end

  assign empty = !d1_valid && !out_valid;

endmodule
