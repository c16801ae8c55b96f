// the srr_top_tap module as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module srr_top_tap
  import srr_top_pkg::*;
(
  input  logic                tck,
  input  logic                reset_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  output logic                run,
  input  logic                done,
  input  logic [2*QUEUES-1:0] fail
);

  logic [2047:0] free;
  logic [$bits({tdo, run})-1:0] box_out;
  logic [$bits({reset_n, tms, tdi, done, fail})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {reset_n, tms, tdi, done, fail};
  assign box_out = free[$bits(box_out)-1:0];
  assign {tdo, run} = box_out;

endmodule
