module srr_tile
  import srr_pkg::*;
#(
  parameter int RECIRC_DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_credit,
  input  logic [2:0]   cfg_test_enable,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [1:0]   disp_valid,
  output logic [255:0] disp_quad,
  input  logic [1:0]   disp_credit
);

  logic rst_n_q;
  logic [2:0] test_enable;
  logic in_valid_q;
  footprint_fields_t in_data_q;

  logic buffer_valid;
  footprint_fields_t buffer_data;
  logic buffer_ready;
  logic credit_pulse;

  logic split_valid;
  tile_entry_t split_entry;
  logic split_taken;

  logic front_valid;
  tile_entry_t front;
  logic pop;

  logic credit_one;
  logic credit_two;
  logic [1:0] picked;
  logic [1:0] pick_valid;
  tile_pick_t pick_lane0;
  tile_pick_t pick_lane1;

  // rst_n leaves a register in the slot and is registered again here as the synchronous reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // input and configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      test_enable <= '0;
      in_valid_q <= 1'b0;
      in_data_q <= '0;
    end else begin
      test_enable <= cfg_test_enable;
      in_valid_q <= in_valid;
      in_data_q <= in_data;
    end
  end

  // the port's own rst_n cuts the credit at once, a cycle before the registered reset acts
  assign in_credit = credit_pulse & rst_n;

  // chains are stitched after synthesis
  assign scan_out = '0;

  srr_tile_input_buffer u_input_buffer (
    .clk          (clk),
    .reset_n      (rst_n_q),
    .scan_en      (scan_en),
    .write_valid  (in_valid_q),
    .write_data   (in_data_q),
    .read_ready   (buffer_ready),
    .read_valid   (buffer_valid),
    .read_data    (buffer_data),
    .credit_pulse (credit_pulse)
  );

  srr_tile_test u_test (
    .clk         (clk),
    .reset_n     (rst_n_q),
    .scan_en     (scan_en),
    .test_enable (test_enable),
    .in_valid    (buffer_valid),
    .in_data     (buffer_data),
    .in_ready    (buffer_ready),
    .split_taken (split_taken),
    .split_valid (split_valid),
    .split_entry (split_entry)
  );

  srr_tile_recirc_buffer #(
    .DEPTH (RECIRC_DEPTH)
  ) u_recirc_buffer (
    .clk         (clk),
    .reset_n     (rst_n_q),
    .scan_en     (scan_en),
    .split_valid (split_valid),
    .split_entry (split_entry),
    .split_taken (split_taken),
    .pop         (pop),
    .front_valid (front_valid),
    .front       (front)
  );

  srr_tile_loop u_loop (
    .clk         (clk),
    .reset_n     (rst_n_q),
    .scan_en     (scan_en),
    .front_valid (front_valid),
    .front       (front),
    .pop         (pop),
    .credit_one  (credit_one),
    .credit_two  (credit_two),
    .picked      (picked),
    .pick_valid  (pick_valid),
    .pick_lane0  (pick_lane0),
    .pick_lane1  (pick_lane1)
  );

  srr_tile_dispatch u_dispatch (
    .clk         (clk),
    .reset_n     (rst_n_q),
    .scan_en     (scan_en),
    .pick_valid  (pick_valid),
    .pick_lane0  (pick_lane0),
    .pick_lane1  (pick_lane1),
    .picked      (picked),
    .credit_one  (credit_one),
    .credit_two  (credit_two),
    .disp_credit (disp_credit),
    .disp_valid  (disp_valid),
    .disp_quad   (disp_quad)
  );

endmodule
