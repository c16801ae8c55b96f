module srr_top_config_pclk
  import srr_top_pkg::*;
(
  input  logic         pclk,
  input  logic         reset_n,
  input  config_t      registers,
  input  logic         commit,
  output logic         pending,
  output logic         busy,

  output logic         request,
  output core_config_t transfer,
  input  logic         acknowledge,
  input  logic         core_ok
);

  logic acknowledge_sync;
  logic core_ok_sync;
  logic start;

  // both levels keep sampling through a pclk reset
  srr_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  srr_sync u_core_ok_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .async_in (core_ok),
    .sync_out (core_ok_sync)
  );

  assign start = pending && !request && !acknowledge_sync;
  assign busy = request || acknowledge_sync;

  // four phase request
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= (pending && !start) || commit || !core_ok_sync;
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // transfer register has no reset so a pclk reset never moves data the core may be capturing
  always_ff @(posedge pclk) begin
    if (start) begin
      transfer <= core_config(registers);
    end
  end

endmodule
