// the srr_top_slot module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_top_slot
  import srr_top_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         credit_return,
  input  logic [2:0]   test_enable,
  output logic         tile_rst_n,
  output logic [2:0]   tile_test_enable,
  output logic         tile_valid,
  output logic [127:0] tile_data,
  input  logic         tile_credit,
  input  logic         test_active,
  input  logic         test_write,
  input  logic         test_read,
  input  logic [6:0]   test_address,
  input  logic         test_data,
  output logic [1:0]   test_fail,
  output logic         empty
);

  logic [2047:0] free;
  logic [$bits({credit_return, tile_rst_n, tile_test_enable, tile_valid, tile_data, test_fail, empty})-1:0] box_out;
  logic [$bits({reset_n, scan_en, write_valid, write_data, test_enable, tile_credit, test_active, test_write, test_read, test_address, test_data})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, scan_en, write_valid, write_data, test_enable, tile_credit, test_active, test_write, test_read, test_address, test_data};
  assign box_out = free[$bits(box_out)-1:0];
  assign {credit_return, tile_rst_n, tile_test_enable, tile_valid, tile_data, test_fail, empty} = box_out;

endmodule
