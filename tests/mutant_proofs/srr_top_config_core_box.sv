// the srr_top_config_core module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_top_config_core
  import srr_top_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         request,
  input  core_config_t transfer,
  output logic         acknowledge,
  input  logic         pclk_reset_n,
  output logic         cfg_ok,
  output core_config_t shadow
);

  logic [2047:0] free;
  logic [$bits({acknowledge, cfg_ok, shadow})-1:0] box_out;
  logic [$bits({reset_n, request, transfer, pclk_reset_n})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, request, transfer, pclk_reset_n};
  assign box_out = free[$bits(box_out)-1:0];
  assign {acknowledge, cfg_ok, shadow} = box_out;

endmodule
