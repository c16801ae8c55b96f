// the tile as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_credit,
  input  logic [2:0]   cfg_test_enable,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [1:0]   disp_valid,
  output logic [255:0] disp_quad,
  input  logic [1:0]   disp_credit
);

  logic [2047:0] free;
  logic [$bits({in_credit, scan_out, disp_valid, disp_quad})-1:0] box_out;
  logic [$bits({rst_n, in_valid, in_data, cfg_test_enable, scan_en, test_mode, scan_in, disp_credit})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {rst_n, in_valid, in_data, cfg_test_enable, scan_en, test_mode, scan_in, disp_credit};
  assign box_out = free[$bits(box_out)-1:0];
  assign {in_credit, scan_out, disp_valid, disp_quad} = box_out;

endmodule
