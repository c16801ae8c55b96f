module srr_top_port
  import srr_top_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         accept_enable,
  input  logic [1:0]   square_size,

  input  logic         rast_valid,
  input  logic [127:0] rast_data,
  output logic         rast_ready,
  output logic         accept,

  output logic         r1_valid,
  output logic [127:0] r1_data,
  output logic [11:0]  r1_left_x,
  output logic [11:0]  r1_up_y,
  input  logic         disc_valid,
  input  logic         disc,

  input  logic         pop,
  output logic         head_valid,
  output logic [2:0]   head_queue,
  output logic [127:0] head_data,
  output logic         empty
);

  localparam int POINTER_WIDTH = $clog2(SKID_DEPTH);
  localparam int COUNT_WIDTH = $clog2(SKID_DEPTH) + 2;

  logic ready_q;
  logic r1_clk;
  logic [11:0] step;

  logic [SKID_DEPTH-1:0][126:0] entry_payload;
  logic [SKID_DEPTH-1:0][2:0] entry_queue;
  logic [SKID_DEPTH-1:0] entry_disc;
  logic disc_q;
  logic disc_valid_q;
  logic [POINTER_WIDTH-1:0] disc_pointer_q;
  logic head_disc;
  logic [SKID_DEPTH-1:0] entry_write;
  logic [SKID_DEPTH-1:0] entry_clk;
  logic [2:0] r1_queue;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] disc_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] done;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH-1:0] occupancy_next;

  // input register r1
  assign rast_ready = ready_q & accept_enable;
  assign accept = rast_valid & rast_ready;

  srr_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (r1_clk)
  );

  // neighbour keys are taken here, so the lookup needs no adder
  assign step = rast_data[RATE_BIT] ? 12'd2 : 12'd1;

  always_ff @(posedge r1_clk) begin
    r1_data <= rast_data;
    r1_left_x <= rast_data[X_LSB +: 12] - step;
    r1_up_y <= rast_data[Y_LSB +: 12] - step;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= accept;
    end
  end

  // skid fifo, disc filled in one cycle after the entry
  srr_top_steer u_steer (
    .x           (r1_data[X_LSB +: 12]),
    .y           (r1_data[Y_LSB +: 12]),
    .square_size (square_size),
    .queue       (r1_queue)
  );

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    assign entry_write[i] = r1_valid & (write_pointer == POINTER_WIDTH'(i));

    srr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [126:0] payload;
    logic [2:0] queue;

    always_ff @(posedge entry_clk[i]) begin
      payload <= {r1_data[127:DISC_BIT+1], r1_data[DISC_BIT-1:0]};
      queue <= r1_queue;
    end

    assign entry_payload[i] = payload;
    assign entry_queue[i] = queue;
  end

  // disc is registered once and read through a bypass until it reaches its entry
  always_ff @(posedge clk) begin
    disc_q <= disc;
    disc_pointer_q <= disc_pointer;
    if (!reset_n) begin
      disc_valid_q <= 1'b0;
    end else begin
      disc_valid_q <= disc_valid;
    end
    if (disc_valid_q) begin
      entry_disc[disc_pointer_q] <= disc_q;
    end
  end

  // pointers and counts
  assign count_next = count + COUNT_WIDTH'(r1_valid) - COUNT_WIDTH'(pop);
  assign occupancy_next = count_next + COUNT_WIDTH'(accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      disc_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      done <= '0;
      ready_q <= 1'b0;
    end else begin
      if (r1_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (disc_valid) begin
        disc_pointer <= disc_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      done <= done + COUNT_WIDTH'(disc_valid) - COUNT_WIDTH'(pop);
      ready_q <= occupancy_next < COUNT_WIDTH'(SKID_DEPTH);
    end
  end

  // head of the fifo
  assign head_valid = done != '0;
  assign head_queue = entry_queue[read_pointer];
  assign head_disc = (disc_valid_q && disc_pointer_q == read_pointer) ? disc_q : entry_disc[read_pointer];
  assign head_data = {entry_payload[read_pointer][126:DISC_BIT],
                      head_disc,
                      entry_payload[read_pointer][DISC_BIT-1:0]};

  assign empty = !r1_valid && count == '0;

endmodule
