module srr_top_neighbour
  import srr_top_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic [PORTS-1:0]             accepting,
  input  logic [PORTS-1:0]             valid,
  input  logic [PORTS-1:0][127:0]      footprint,
  input  logic [PORTS-1:0][11:0]       left_x,
  input  logic [PORTS-1:0][11:0]       up_y,

  input  core_config_t                 config_set,

  output logic [PORTS-1:0]             disc_valid,
  output logic [PORTS-1:0]             disc
);

  typedef struct packed {
    logic        rate;
    logic [11:0] x;
    logic [11:0] y;
    slope_t      dzdx;
    slope_t      dzdy;
  } entry_t;

  entry_t [HISTORY_DEPTH-1:0] entry;
  entry_t [HISTORY_DEPTH-1:0] entry_next;
  logic [HISTORY_DEPTH-1:0] entry_valid;
  logic [HISTORY_DEPTH-1:0] entry_valid_next;
  entry_t [PORTS-1:0] incoming;
  logic [PORTS-1:0][2:0] rank;
  logic [2:0] new_count;
  logic [PORTS:0] shift_q;
  logic [PORTS-1:0][PORTS-1:0] insert_q;
  logic history_clk;

  logic [PORTS-1:0][HISTORY_DEPTH-1:0] left_match;
  logic [PORTS-1:0][HISTORY_DEPTH-1:0] up_match;
  slope_t [PORTS-1:0][1:0] left_slopes;
  slope_t [PORTS-1:0][1:0] up_slopes;

  logic stage_clk;
  logic [PORTS-1:0] n1_valid;
  logic [PORTS-1:0] n1_left_found;
  logic [PORTS-1:0] n1_up_found;
  slope_t [PORTS-1:0][1:0] n1_current;
  slope_t [PORTS-1:0][1:0] n1_left;
  slope_t [PORTS-1:0][1:0] n1_up;

  logic [PORTS-1:0] left_x_fires;
  logic [PORTS-1:0] left_y_fires;
  logic [PORTS-1:0] up_x_fires;
  logic [PORTS-1:0] up_y_fires;

  // incoming entries
  for (genvar p = 0; p < PORTS; p++) begin : g_incoming
    assign incoming[p].rate = footprint[p][RATE_BIT];
    assign incoming[p].x = footprint[p][X_LSB +: 12];
    assign incoming[p].y = footprint[p][Y_LSB +: 12];
    assign incoming[p].dzdx = slope_split(footprint[p][DZDX_LSB +: 16]);
    assign incoming[p].dzdy = slope_split(footprint[p][DZDY_LSB +: 16]);
  end

  // history moves are decoded from the port accepts a cycle ahead, so the wide muxes start from flops
  always_comb begin
    new_count = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      rank[p] = new_count;
      new_count = new_count + 3'(accepting[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n <= PORTS; n++) begin
      shift_q[n] <= new_count == 3'(n);
    end
    for (int i = 0; i < PORTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        insert_q[i][p] <= accepting[p] && rank[p] == 3'(i);
      end
    end
  end

  // newest first, higher port newer within a cycle
  always_comb begin
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      entry_next[i] = '0;
      entry_valid_next[i] = 1'b0;
      for (int n = 0; n <= PORTS; n++) begin
        if (i >= n) begin
          entry_next[i] |= {$bits(entry_t){shift_q[n]}} & entry[i-n];
          entry_valid_next[i] |= shift_q[n] & entry_valid[i-n];
        end
      end
      if (i < PORTS) begin
        for (int p = 0; p < PORTS; p++) begin
          entry_next[i] |= {$bits(entry_t){insert_q[i][p]}} & incoming[p];
          entry_valid_next[i] |= insert_q[i][p];
        end
      end
    end
  end

  srr_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (|valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    entry <= entry_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // bit j set when some entry below j matches
  function automatic logic [HISTORY_DEPTH-1:0] newer(logic [HISTORY_DEPTH-1:0] match);
    logic [HISTORY_DEPTH-1:0] seen;
    seen = {match[HISTORY_DEPTH-2:0], 1'b0};
    for (int span = 1; span < HISTORY_DEPTH; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return seen;
  endfunction

  // lookup against entries of earlier cycles, newest match wins
  for (genvar p = 0; p < PORTS; p++) begin : g_lookup
    logic [HISTORY_DEPTH-1:0] left_first;
    logic [HISTORY_DEPTH-1:0] up_first;

    for (genvar j = 0; j < HISTORY_DEPTH; j++) begin : g_entry
      assign left_match[p][j] = entry_valid[j] && entry[j].rate == incoming[p].rate
                                && entry[j].x == left_x[p] && entry[j].y == incoming[p].y;
      assign up_match[p][j] = entry_valid[j] && entry[j].rate == incoming[p].rate
                              && entry[j].x == incoming[p].x && entry[j].y == up_y[p];
    end

    assign left_first = left_match[p] & ~newer(left_match[p]);
    assign up_first = up_match[p] & ~newer(up_match[p]);

    always_comb begin
      left_slopes[p] = '0;
      up_slopes[p] = '0;
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        left_slopes[p] |= {$bits(slope_t)*2{left_first[j]}} & {entry[j].dzdy, entry[j].dzdx};
        up_slopes[p] |= {$bits(slope_t)*2{up_first[j]}} & {entry[j].dzdy, entry[j].dzdx};
      end
    end
  end

  // stage n1
  srr_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (|valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      n1_left_found[p] <= |left_match[p];
      n1_up_found[p] <= |up_match[p];
      n1_current[p][0] <= incoming[p].dzdx;
      n1_current[p][1] <= incoming[p].dzdy;
      n1_left[p] <= left_slopes[p];
      n1_up[p] <= up_slopes[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      n1_valid <= '0;
    end else begin
      n1_valid <= valid;
    end
  end

  // slope compares
  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    srr_top_fp16_compare u_compare_x (
      .current           (n1_current[p][0]),
      .left              (n1_left[p][0]),
      .up                (n1_up[p][0]),
      .threshold         (config_set.thr_x_magnitude),
      .threshold_special (config_set.thr_x_special),
      .left_fires        (left_x_fires[p]),
      .up_fires          (up_x_fires[p])
    );

    srr_top_fp16_compare u_compare_y (
      .current           (n1_current[p][1]),
      .left              (n1_left[p][1]),
      .up                (n1_up[p][1]),
      .threshold         (config_set.thr_y_magnitude),
      .threshold_special (config_set.thr_y_special),
      .left_fires        (left_y_fires[p]),
      .up_fires          (up_y_fires[p])
    );

    assign disc[p] = (n1_left_found[p] && (left_x_fires[p] || left_y_fires[p]))
                     || (n1_up_found[p] && (up_x_fires[p] || up_y_fires[p]));
  end

  assign disc_valid = n1_valid;

endmodule
