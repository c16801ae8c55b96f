// the srr_top_neighbour module reduced to its disc valid pipeline, compared at its pins like a box: disc is
// a free value, which the miter ties together across the two designs, and disc valid is the valid input
// a cycle late, cleared by the reset (srr_top_neighbour_model_check.sv shows that the unit does the same)
module srr_top_neighbour
  import srr_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [PORTS-1:0]        accepting,
  input  logic [PORTS-1:0]        valid,
  input  logic [PORTS-1:0][127:0] footprint,
  input  logic [PORTS-1:0][11:0]  left_x,
  input  logic [PORTS-1:0][11:0]  up_y,
  input  core_config_t            config_set,
  output logic [PORTS-1:0]        disc_valid,
  output logic [PORTS-1:0]        disc
);

  logic [2047:0] free;
  logic [PORTS-1:0] n1_valid;
  logic [$bits(disc)-1:0] box_out;
  logic [$bits({reset_n, scan_en, accepting, valid, footprint, left_x, up_y, config_set})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, scan_en, accepting, valid, footprint, left_x, up_y, config_set};
  assign box_out = free[$bits(box_out)-1:0];
  assign disc = box_out;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      n1_valid <= '0;
    end else begin
      n1_valid <= valid;
    end
  end

  assign disc_valid = n1_valid;

endmodule
