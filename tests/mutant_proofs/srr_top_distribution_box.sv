// the srr_top_distribution module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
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

  logic [2047:0] free;
  logic [$bits({out_valid, out_data, empty})-1:0] box_out;
  logic [$bits({reset_n, scan_en, in_valid, in_data})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, scan_en, in_valid, in_data};
  assign box_out = free[$bits(box_out)-1:0];
  assign {out_valid, out_data, empty} = box_out;

endmodule
