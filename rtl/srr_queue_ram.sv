module srr_queue_ram (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data,

  input  logic         test_active,
  input  logic         test_write,
  input  logic         test_read,
  input  logic [6:0]   test_address,
  input  logic         test_data,
  output logic [1:0]   test_fail
);

  logic wen;
  logic [6:0] waddr;
  logic [127:0] wdata;
  logic ren;
  logic [6:0] raddr;
  logic compare;
  logic expect_data;

  // collar input muxes
  assign wen = test_active ? test_write : write_enable;
  assign waddr = test_active ? test_address : write_address;
  assign wdata = test_active ? {128{test_data}} : write_data;
  assign ren = test_active ? test_read : read_enable;
  assign raddr = test_active ? test_address : read_address;

  fakeregfile_128x64 u_lo (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_hi (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (read_data[127:64])
  );

  // collar compare, one cycle after the read
  always_ff @(posedge clk) begin
    compare <= test_active & test_read;
    expect_data <= test_data;
    test_fail[0] <= compare && read_data[63:0] != {64{expect_data}};
    test_fail[1] <= compare && read_data[127:64] != {64{expect_data}};
  end

endmodule
