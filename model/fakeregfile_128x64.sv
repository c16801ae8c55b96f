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

  logic [63:0] memory [128];
  logic [63:0] stuck_mask;
  string instance_path;
  string stuck_path;
  int stuck_bit;

  function automatic bit path_contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a comma-separated path list names several instances
  function automatic bit path_listed(string text, string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start && path_contains(text, list.substr(start, i - 1))) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // stuck-at-one fault on one bit of every word, chosen by plusargs
  initial begin
    stuck_mask = '0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("sram_stuck_path=%s", stuck_path) && $value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
      if (path_listed(instance_path, stuck_path) && stuck_bit >= 0 && stuck_bit < 64) begin
        stuck_mask[stuck_bit] = 1'b1;
      end
    end
  end

  // write port, one bit per mask bit
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // synchronous read, held until the next read; a read of the address written on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | stuck_mask;
    end
  end

endmodule
