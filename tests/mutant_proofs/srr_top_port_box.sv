// the srr_top_port module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_top_port
  import srr_top_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         accept_enable,
  input  logic [1:0]   square_size,
  input  logic         rast_valid,
  input  logic [127:0] rast_data,
  output logic         rast_ready,
  output logic         accept,
  output logic         r1_valid,
  output logic [127:0] r1_data,
  output logic [11:0]  r1_left_x,
  output logic [11:0]  r1_up_y,
  input  logic         disc_valid,
  input  logic         disc,
  input  logic [QUEUES-1:0] queue_open_next,
  input  logic         pop,
  output logic         head_valid,
  output logic [2:0]   head_queue,
  output logic [127:0] head_data,
  output logic         empty
);

  logic [2047:0] free;
  logic [$bits({rast_ready, accept, r1_valid, r1_data, r1_left_x, r1_up_y, head_valid, head_queue, head_data, empty})-1:0] box_out;
  logic [$bits({reset_n, scan_en, accept_enable, square_size, rast_valid, rast_data, disc_valid, disc, queue_open_next, pop})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, scan_en, accept_enable, square_size, rast_valid, rast_data, disc_valid, disc, queue_open_next, pop};
  assign box_out = free[$bits(box_out)-1:0];
  assign {rast_ready, accept, r1_valid, r1_data, r1_left_x, r1_up_y, head_valid, head_queue, head_data, empty} = box_out;

endmodule
