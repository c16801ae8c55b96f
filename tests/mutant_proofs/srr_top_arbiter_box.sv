// the srr_top_arbiter module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_top_arbiter
  import srr_top_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic [PORTS-1:0]         head_valid,
  input  logic [PORTS-1:0][2:0]    head_queue,
  input  logic [PORTS-1:0][127:0]  head_data,
  output logic [PORTS-1:0]         pop,
  output logic [QUEUES-1:0]        queue_open_next,
  input  logic [QUEUES-1:0]        credit_return,
  output logic [QUEUES-1:0]        bus_valid,
  output logic [QUEUES-1:0][127:0] bus_data
);

  logic [2047:0] free;
  logic [$bits({pop, queue_open_next, bus_valid, bus_data})-1:0] box_out;
  logic [$bits({reset_n, head_valid, head_queue, head_data, credit_return})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, head_valid, head_queue, head_data, credit_return};
  assign box_out = free[$bits(box_out)-1:0];
  assign {pop, queue_open_next, bus_valid, bus_data} = box_out;

endmodule
