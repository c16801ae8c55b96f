module srr_tile_loop
  import srr_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        front_valid,
  input  tile_entry_t front,
  output logic        pop,
  input  logic        credit_one,
  input  logic        credit_two,
  output logic [1:0]  picked,
  output logic [1:0]  pick_valid,
  output tile_pick_t  pick_lane0,
  output tile_pick_t  pick_lane1
);

  // lowest two set bits as one-hot vectors {second, first}, by a parallel prefix
  function automatic logic [31:0] lowest_two(input logic [15:0] mask);
    logic [15:0] seen_one;
    logic [15:0] seen_two;
    logic [15:0] below_one;
    logic [15:0] below_two;
    seen_one = mask;
    seen_two = '0;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        seen_two[i] = seen_two[i] | seen_two[i-span] | (seen_one[i] & seen_one[i-span]);
        seen_one[i] = seen_one[i] | seen_one[i-span];
      end
    end
    below_one = {seen_one[14:0], 1'b0};
    below_two = {seen_two[14:0], 1'b0};
    return {mask & below_one & ~below_two, mask & ~below_one};
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  logic [15:0] head_mask;
  logic [4:0] head_count;
  logic head_split;
  tile_payload_t head_payload;
  logic head_clk;

  logic [15:0] next_mask;
  logic [4:0] next_count;
  logic [15:0] next_first;
  logic [15:1] next_second;
  logic next_split;
  tile_payload_t next_payload;
  logic next_clk;

  logic [15:0] head_first;
  logic [15:0] head_second;
  logic [15:0] front_first;
  logic [15:0] front_second;

  logic head_zero;
  logic head_one;
  logic head_two;
  logic head_many;
  logic next_zero;
  logic next_one;
  logic next_two;
  logic next_many;

  logic credit_none;
  logic allow_one;
  logic allow_two;
  logic take_one;
  logic take_two;
  logic room_one;
  logic room_two;
  logic head_keeps;
  logic next_keeps;
  logic hold;
  logic shift;
  logic refill;
  logic next_load;
  logic head_load;

  logic [15:0] head_mask_kept;
  logic [15:0] next_mask_kept;
  logic [4:0] front_count;

  logic lane0;
  logic lane1;
  logic pick_clk0;
  logic pick_clk1;

  assign {head_second, head_first} = lowest_two(head_mask);
  assign {front_second, front_first} = lowest_two(front.mask);

  // occupancy and credit classes, all from registers
  assign head_zero = (head_count == 5'd0);
  assign head_one = (head_count == 5'd1);
  assign head_two = (head_count == 5'd2);
  assign head_many = !head_zero & !head_one & !head_two;
  assign next_zero = (next_count == 5'd0);
  assign next_one = (next_count == 5'd1);
  assign next_two = (next_count == 5'd2);
  assign next_many = !next_zero & !next_one & !next_two;

  assign credit_none = !credit_one;
  assign allow_one = credit_one & !credit_two;
  assign allow_two = credit_two;

  // quads taken from head, and room left for next
  assign take_two = allow_two & (head_two | head_many);
  assign take_one = (allow_one & !head_zero) | (allow_two & head_one);
  assign head_keeps = (credit_none & !head_zero) | (allow_one & (head_two | head_many)) | (allow_two & head_many);
  assign room_two = allow_two & head_zero;
  assign room_one = (allow_two & head_one) | (allow_one & head_zero);
  assign next_keeps = (room_two & next_many) | (room_one & (next_two | next_many)) | (!room_one & !room_two & !next_zero);

  // head stays, next moves up, or both emptied and head takes the front entry
  assign hold = head_keeps;
  assign shift = !head_keeps & next_keeps;
  assign refill = !head_keeps & !next_keeps;
  assign head_load = shift | refill;
  assign next_load = shift | (hold & next_zero);
  assign pop = front_valid & (next_load | refill);

  // mask update
  always_comb begin
    if (take_two) begin
      head_mask_kept = head_mask & ~head_first & ~head_second;
    end else if (take_one) begin
      head_mask_kept = head_mask & ~head_first;
    end else begin
      head_mask_kept = head_mask;
    end
  end

  always_comb begin
    if (room_two) begin
      next_mask_kept = next_mask & ~next_first & ~{next_second, 1'b0};
    end else if (room_one) begin
      next_mask_kept = next_mask & ~next_first;
    end else begin
      next_mask_kept = next_mask;
    end
  end

  assign front_count = front_valid ? front.count : 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_mask <= '0;
      head_count <= '0;
      next_count <= '0;
    end else begin
      if (hold) begin
        head_mask <= head_mask_kept;
        head_count <= head_count - {3'd0, take_two, take_one};
      end else if (shift) begin
        head_mask <= next_mask_kept;
        head_count <= next_count - {3'd0, room_two, room_one};
      end else begin
        head_mask <= front.mask;
        head_count <= front_count;
      end
      if (next_load) begin
        next_count <= front_count;
      end else if (refill) begin
        next_count <= '0;
      end
    end
  end

  // head and next payloads load only when an entry moves
  srr_clock_gate u_head_clock_gate (
    .clk       (clk),
    .enable    (head_load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!reset_n) begin
      head_split <= 1'b0;
      head_payload <= '0;
    end else if (shift) begin
      head_split <= next_split;
      head_payload <= next_payload;
    end else begin
      head_split <= front.split;
      head_payload <= front.payload;
    end
  end

  srr_clock_gate u_next_clock_gate (
    .clk       (clk),
    .enable    (next_load | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!reset_n) begin
      next_mask <= '0;
      next_first <= '0;
      next_second <= '0;
      next_split <= 1'b0;
      next_payload <= '0;
    end else begin
      next_mask <= front.mask;
      next_first <= front_first;
      next_second <= front_second[15:1];
      next_split <= front.split;
      next_payload <= front.payload;
    end
  end

  // pick: first two set bits of head, then of next
  assign lane0 = !credit_none & !(head_zero & next_zero);
  assign lane1 = allow_two & (head_two | head_many | (head_one & !next_zero) | (head_zero & (next_two | next_many)));
  assign picked = {lane1, lane0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= picked;
    end
  end

  srr_clock_gate u_pick_clock_gate0 (
    .clk       (clk),
    .enable    (lane0 | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (pick_clk0)
  );

  always_ff @(posedge pick_clk0) begin
    if (!reset_n) begin
      pick_lane0 <= '0;
    end else if (!head_zero) begin
      pick_lane0.last <= head_one;
      pick_lane0.split <= head_split;
      pick_lane0.quad <= encode(head_first);
      pick_lane0.payload <= head_payload;
    end else begin
      pick_lane0.last <= next_one;
      pick_lane0.split <= next_split;
      pick_lane0.quad <= encode(next_first);
      pick_lane0.payload <= next_payload;
    end
  end

  srr_clock_gate u_pick_clock_gate1 (
    .clk       (clk),
    .enable    (lane1 | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (pick_clk1)
  );

  always_ff @(posedge pick_clk1) begin
    if (!reset_n) begin
      pick_lane1 <= '0;
    end else if (head_two | head_many) begin
      pick_lane1.last <= head_two;
      pick_lane1.split <= head_split;
      pick_lane1.quad <= encode(head_second);
      pick_lane1.payload <= head_payload;
    end else if (head_one) begin
      pick_lane1.last <= next_one;
      pick_lane1.split <= next_split;
      pick_lane1.quad <= encode(next_first);
      pick_lane1.payload <= next_payload;
    end else begin
      pick_lane1.last <= next_two;
      pick_lane1.split <= next_split;
      pick_lane1.quad <= encode({next_second, 1'b0});
      pick_lane1.payload <= next_payload;
    end
  end

endmodule
