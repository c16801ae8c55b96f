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

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH) + 1;
  localparam int TILE_CREDIT_WIDTH = $clog2(srr_pkg::IN_DEPTH) + 1;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [TILE_CREDIT_WIDTH-1:0] tile_credits;
  logic read;
  logic read_valid;
  logic [127:0] read_data;
  logic q2_clk;
  logic local_active;
  logic local_write;
  logic local_read;
  logic [6:0] local_address;
  logic local_data;

  // memory test bus, registered in each slot because it spans the band
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_active <= 1'b0;
      local_write <= 1'b0;
      local_read <= 1'b0;
    end else begin
      local_active <= test_active;
      local_write <= test_write;
      local_read <= test_read;
    end
    local_address <= test_address;
    local_data <= test_data;
  end

  // queue write and read, never the entry written in the same cycle
  assign read = count != '0 && tile_credits != '0 && !local_active;

  srr_queue_ram u_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .test_active   (local_active),
    .test_write    (local_write),
    .test_read     (local_read),
    .test_address  (local_address),
    .test_data     (local_data),
    .test_fail     (test_fail)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      tile_credits <= TILE_CREDIT_WIDTH'(srr_pkg::IN_DEPTH);
      read_valid <= 1'b0;
      credit_return <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      count <= count + COUNT_WIDTH'(write_valid) - COUNT_WIDTH'(read);
      tile_credits <= tile_credits - TILE_CREDIT_WIDTH'(read) + TILE_CREDIT_WIDTH'(tile_credit);
      read_valid <= read;
      credit_return <= read;
      tile_valid <= read_valid;
    end
  end

  // output register q2 to the tile
  srr_clock_gate u_q2_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (q2_clk)
  );

  always_ff @(posedge q2_clk) begin
    tile_data <= read_data;
  end

  // tile reset and configuration registers
  always_ff @(posedge clk) begin
    tile_rst_n <= reset_n;
    tile_test_enable <= test_enable;
  end

  assign empty = count == '0 && !read_valid;

endmodule
