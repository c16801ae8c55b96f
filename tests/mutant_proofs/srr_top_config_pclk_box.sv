// the srr_top_config_pclk module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_top_config_pclk
  import srr_top_pkg::*;
(
  input  logic         pclk,
  input  logic         reset_n,
  input  config_t      registers,
  input  logic         commit,
  output logic         pending,
  output logic         busy,
  output logic         request,
  output core_config_t transfer,
  input  logic         acknowledge,
  input  logic         core_ok
);

  logic [2047:0] free;
  logic [$bits({pending, busy, request, transfer})-1:0] box_out;
  logic [$bits({reset_n, registers, commit, acknowledge, core_ok})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, registers, commit, acknowledge, core_ok};
  assign box_out = free[$bits(box_out)-1:0];
  assign {pending, busy, request, transfer} = box_out;

endmodule
