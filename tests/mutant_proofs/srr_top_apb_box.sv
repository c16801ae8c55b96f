// the srr_top_apb module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_top_apb
  import srr_top_pkg::*;
(
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output config_t     registers,
  output logic        commit,
  input  logic        pending,
  input  logic        busy
);

  logic [2047:0] free;
  logic [$bits({prdata, pready, pslverr, registers, commit})-1:0] box_out;
  logic [$bits({reset_n, psel, penable, pwrite, paddr, pwdata, pending, busy})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, psel, penable, pwrite, paddr, pwdata, pending, busy};
  assign box_out = free[$bits(box_out)-1:0];
  assign {prdata, pready, pslverr, registers, commit} = box_out;

endmodule
