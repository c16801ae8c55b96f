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

  input  logic [QUEUES-1:0] queue_open_next,
  input  logic         pop,
  output logic         head_valid,
  output logic [2:0]   head_queue,
  output logic [127:0] head_data,
  output logic         empty
);

  localparam int INDEX_WIDTH = $clog2(SKID_DEPTH);
  localparam int COUNT_WIDTH = $clog2(SKID_DEPTH) + 2;

  logic ready_q;
  logic r1_clk;
  logic [11:0] step;

  logic [SKID_DEPTH-1:0][126:0] entry_payload;
  logic [SKID_DEPTH-1:0][2:0] entry_queue;
  logic [SKID_DEPTH-1:0] entry_disc;
  logic [SKID_DEPTH-1:0] entry_write;
  logic [SKID_DEPTH-1:0] entry_clk;
  logic [2:0] r1_queue;

  logic [SKID_DEPTH-1:0] slot_valid;
  logic [SKID_DEPTH-1:0] slot_known;
  logic [SKID_DEPTH-1:0][SKID_DEPTH-1:0] older;
  logic [SKID_DEPTH-1:0] write_slot;
  logic [SKID_DEPTH-1:0] written_slot;
  logic [SKID_DEPTH-1:0] slot_popped;
  logic [SKID_DEPTH-1:0] slot_valid_next;
  logic [SKID_DEPTH-1:0] slot_known_next;
  logic [SKID_DEPTH-1:0][SKID_DEPTH-1:0] older_next;
  logic [SKID_DEPTH-1:0][2:0] queue_next;
  logic [SKID_DEPTH-1:0] eligible_next;
  logic [SKID_DEPTH-1:0] offer_next;
  logic [SKID_DEPTH-1:0] offer;
  logic [INDEX_WIDTH-1:0] offer_index;
  logic [INDEX_WIDTH-1:0] offer_index_next;
  logic disc_q;
  logic disc_valid_q;
  logic [SKID_DEPTH-1:0] disc_slot_q;
  logic [126:0] head_payload;
  logic head_disc;

  logic [COUNT_WIDTH-1:0] count;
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

  // skid slots, each written in a free slot and its disc filled in a cycle after
  srr_top_steer u_steer (
    .x           (r1_data[X_LSB +: 12]),
    .y           (r1_data[Y_LSB +: 12]),
    .square_size (square_size),
    .queue       (r1_queue)
  );

  always_comb begin
    write_slot = '0;
    for (int i = SKID_DEPTH - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        write_slot = '0;
        write_slot[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    assign entry_write[i] = r1_valid & write_slot[i];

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

  // disc is registered once and read through a bypass until it reaches its slot
  always_ff @(posedge clk) begin
    disc_q <= disc;
    disc_slot_q <= written_slot;
    if (!reset_n) begin
      disc_valid_q <= 1'b0;
    end else begin
      disc_valid_q <= disc_valid;
    end
    if (r1_valid) begin
      written_slot <= write_slot;
    end
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (disc_valid_q && disc_slot_q[i]) begin
        entry_disc[i] <= disc_q;
      end
    end
  end

  // slot states and age order, a new entry is younger than every other
  assign slot_popped = pop ? offer : '0;
  assign slot_valid_next = (slot_valid & ~slot_popped) | entry_write;
  assign slot_known_next = (slot_known & ~slot_popped) | (disc_valid ? written_slot : '0);

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      queue_next[i] = entry_write[i] ? r1_queue : entry_queue[i];
      for (int j = 0; j < SKID_DEPTH; j++) begin
        if (entry_write[j]) begin
          older_next[i][j] = i != j;
        end else if (entry_write[i]) begin
          older_next[i][j] = 1'b0;
        end else begin
          older_next[i][j] = older[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_known <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_known <= slot_known_next;
    end
    older <= older_next;
  end

  // counts and ready
  assign count_next = count + COUNT_WIDTH'(r1_valid) - COUNT_WIDTH'(pop);
  assign occupancy_next = count_next + COUNT_WIDTH'(accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= occupancy_next < COUNT_WIDTH'(SKID_DEPTH);
    end
  end

  // the oldest entry whose queue will have a credit is chosen a cycle ahead, so a footprint for a
  // full queue holds back only the later ones for the same queue and the head mux selects from flops
  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      eligible_next[i] = slot_valid_next[i] && slot_known_next[i] && queue_open_next[queue_next[i]];
    end
    for (int i = 0; i < SKID_DEPTH; i++) begin
      offer_next[i] = eligible_next[i];
      for (int j = 0; j < SKID_DEPTH; j++) begin
        if (eligible_next[j] && older_next[j][i]) begin
          offer_next[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    offer_index_next = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (offer_next[i]) begin
        offer_index_next = INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer <= '0;
    end else begin
      offer <= offer_next;
    end
    offer_index <= offer_index_next;
  end

  assign head_queue = entry_queue[offer_index];
  assign head_payload = entry_payload[offer_index];
  assign head_disc = (disc_valid_q && disc_slot_q[offer_index]) ? disc_q : entry_disc[offer_index];

  assign head_valid = |offer;
  assign head_data = {head_payload[126:DISC_BIT], head_disc, head_payload[DISC_BIT-1:0]};

  assign empty = !r1_valid && count == '0;

endmodule
