// the srr_top_neighbour module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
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
  logic [$bits({disc_valid, disc})-1:0] box_out;
  logic [$bits({reset_n, scan_en, accepting, valid, footprint, left_x, up_y, config_set})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, scan_en, accepting, valid, footprint, left_x, up_y, config_set};
  assign box_out = free[$bits(box_out)-1:0];
  assign {disc_valid, disc} = box_out;

endmodule
