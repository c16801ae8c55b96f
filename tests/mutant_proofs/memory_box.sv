// the queue SRAM as a box compared at its pins: its outputs are free values, which the miter
// ties together across the two designs
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [2047:0] free;
  logic [$bits({rdata_out})-1:0] box_out;
  logic [$bits({wen_in, waddr_in, wdata_in, wmask_in, ren_in, raddr_in})-1:0] box_in;

  formal_free u_free (.value (free));

  assign box_in = {wen_in, waddr_in, wdata_in, wmask_in, ren_in, raddr_in};
  assign box_out = free[$bits(box_out)-1:0];
  assign {rdata_out} = box_out;

endmodule
