module srr_top_config_core
  import srr_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   request,
  input  core_config_t           transfer,
  output logic                   acknowledge,
  input  logic                   pclk_reset_n,
  output logic                   cfg_ok,
  output core_config_t           shadow
);

  logic request_sync;
  logic pclk_ready;
  logic capture;
  logic [3:0] settle;

  // both levels keep sampling through a core reset, so a capture follows its release
  srr_sync u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  srr_sync u_pclk_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (pclk_reset_n),
    .sync_out (pclk_ready)
  );

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      shadow <= core_config(CONFIG_RESET);
    end else if (capture) begin
      acknowledge <= 1'b1;
      shadow <= transfer;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // configuration ok four cycles after a capture, once the slot and tile registers hold it
  always_ff @(posedge clk) begin
    if (!reset_n || !pclk_ready) begin
      settle <= '0;
      cfg_ok <= 1'b0;
    end else begin
      settle <= {settle[2:0], capture};
      if (settle[3]) begin
        cfg_ok <= 1'b1;
      end
    end
  end

endmodule
