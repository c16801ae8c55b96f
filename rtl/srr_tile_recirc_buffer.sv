module srr_tile_recirc_buffer
  import srr_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        split_valid,
  input  tile_entry_t split_entry,
  output logic        split_taken,
  input  logic        pop,
  output logic        front_valid,
  output tile_entry_t front
);

  localparam int FILL_WIDTH = $clog2(DEPTH + 1);

  tile_entry_t entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [FILL_WIDTH-1:0] fill;
  logic empty;
  logic full;
  logic write;
  logic read;
  tile_entry_t stored;

  assign empty = (fill == '0);
  assign full = (fill == FILL_WIDTH'(DEPTH));

  // an empty buffer passes the split register straight to the loop
  assign front_valid = !empty | split_valid;
  assign front = empty ? split_entry : stored;
  assign split_taken = split_valid & (!full | pop);
  assign write = split_taken & !(empty & pop);
  assign read = pop & !empty;

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    tile_entry_t held;

    assign entry_load = (write & write_select[i]) | !reset_n;

    srr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= split_entry;
      end
    end

    assign entry[i] = held;
  end

  // read mux
  always_comb begin
    stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored = stored | ({$bits(tile_entry_t){read_select[i]}} & entry[i]);
    end
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fill <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill + FILL_WIDTH'(write) - FILL_WIDTH'(read);
    end
  end

endmodule
