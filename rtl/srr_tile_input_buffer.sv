module srr_tile_input_buffer
  import srr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              write_valid,
  input  footprint_fields_t write_data,
  input  logic              read_ready,
  output logic              read_valid,
  output footprint_fields_t read_data,
  output logic              credit_pulse
);

  footprint_fields_t entry [IN_DEPTH];
  logic [IN_DEPTH-1:0] write_select;
  logic [IN_DEPTH-1:0] read_select;
  logic [3:0] fill;
  logic read_fire;

  assign read_valid = (fill != 4'd0);
  assign read_fire = read_valid & read_ready;

  // entries, each behind its own clock gate
  for (genvar i = 0; i < IN_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    footprint_fields_t stored;

    assign entry_load = (write_valid & write_select[i]) | !reset_n;

    srr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= write_data;
      end
    end

    assign entry[i] = stored;
  end

  // read mux
  always_comb begin
    read_data = '0;
    for (int i = 0; i < IN_DEPTH; i++) begin
      read_data = read_data | ({FOOTPRINT_WIDTH{read_select[i]}} & entry[i]);
    end
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= IN_DEPTH'(1);
      read_select <= IN_DEPTH'(1);
      fill <= 4'd0;
      credit_pulse <= 1'b0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[IN_DEPTH-2:0], write_select[IN_DEPTH-1]};
      end
      if (read_fire) begin
        read_select <= {read_select[IN_DEPTH-2:0], read_select[IN_DEPTH-1]};
      end
      fill <= fill + {3'd0, write_valid} - {3'd0, read_fire};
      credit_pulse <= read_fire;
    end
  end

endmodule
