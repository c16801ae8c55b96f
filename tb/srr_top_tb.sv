`timescale 1ns/1ps

module srr_top_tb;

  import srr_model_pkg::*;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0017;
  localparam logic [31:0] THRESH_RESET = 32'h3c00_3c00;
  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1535_2001;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_THRESH = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h00c;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 10.0;

  // a committed set may be used from its COMMIT write on and must be used by footprints
  // accepted after COMMIT next reads 0; in between, steering, thresholds and tile enables
  // are taken at different stages, so each of the three may come from either set
  localparam real NEVER = 1.0e12;

  // after a reset the core keeps asking for transfers until its cfg_ok reaches pclk, and
  // each one copies the registers as they stand, so a write within 300 ns of a reset
  // release may reach the core without a commit; it never has to
  localparam real RESET_LEAK_WINDOW = 300.0;

  // footprints with coverage that a tile with no dispatch credit holds beyond its input buffer and test
  // register: head and next, the recirculation buffer's ten entries and the split register
  localparam int TILE_HELD = 13;

  real clk_period;
  logic clk;
  logic pclk;
  logic tck;
  logic rst_n;
  logic presetn;
  logic trst_n;

  logic [3:0] rast_valid;
  logic [3:0][127:0] rast_data;
  wire [3:0] rast_ready;
  wire [7:0][1:0] disp_valid;
  wire [7:0][255:0] disp_quad;
  logic [7:0][1:0] disp_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tap_tms;
  logic tap_tdi;
  wire tap_tdo;
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  srr_top dut (
    .clk           (clk),
    .pclk          (pclk),
    .tck           (tck),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .trst_n        (trst_n),
    .rast0_valid   (rast_valid[0]),
    .rast0_data    (rast_data[0]),
    .rast0_ready   (rast_ready[0]),
    .rast1_valid   (rast_valid[1]),
    .rast1_data    (rast_data[1]),
    .rast1_ready   (rast_ready[1]),
    .rast2_valid   (rast_valid[2]),
    .rast2_data    (rast_data[2]),
    .rast2_ready   (rast_ready[2]),
    .rast3_valid   (rast_valid[3]),
    .rast3_data    (rast_data[3]),
    .rast3_ready   (rast_ready[3]),
    .disp0_valid   (disp_valid[0]),
    .disp0_quad    (disp_quad[0]),
    .disp0_credit  (disp_credit[0]),
    .disp1_valid   (disp_valid[1]),
    .disp1_quad    (disp_quad[1]),
    .disp1_credit  (disp_credit[1]),
    .disp2_valid   (disp_valid[2]),
    .disp2_quad    (disp_quad[2]),
    .disp2_credit  (disp_credit[2]),
    .disp3_valid   (disp_valid[3]),
    .disp3_quad    (disp_quad[3]),
    .disp3_credit  (disp_credit[3]),
    .disp4_valid   (disp_valid[4]),
    .disp4_quad    (disp_quad[4]),
    .disp4_credit  (disp_credit[4]),
    .disp5_valid   (disp_valid[5]),
    .disp5_quad    (disp_quad[5]),
    .disp5_credit  (disp_credit[5]),
    .disp6_valid   (disp_valid[6]),
    .disp6_quad    (disp_quad[6]),
    .disp6_credit  (disp_credit[6]),
    .disp7_valid   (disp_valid[7]),
    .disp7_quad    (disp_quad[7]),
    .disp7_credit  (disp_credit[7]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  class config_epoch;
    bit committed;
    logic [31:0] ctrl;
    logic [31:0] thresh;
    real start;
    real settle;
  endclass

  class quad_list;
    quad_t quads[$];
  endclass

  class footprint_entry;
    footprint_t fp;
    int port;
    real accepted;
    longint serial;
    logic [7:0] queues;
    footprint_t variants[$];
    int variant_queue[$];
    bit done;
    longint started;
  endclass

  class round_record;
    int queue;
    footprint_entry entries[$];
  endclass

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  // run state
  string test_name;
  int seed;
  longint unsigned random_state;
  longint cycle;
  event cycle_done;
  event tap_update_coming;
  int check_failures;
  bit halted;
  bit trace_apb;
  bit trace_accept;
  string first_failure;
  bit tck_stopped;

  // traffic knobs
  bit [3:0] source_on;
  int knob_rate4;
  int knob_full;
  int knob_empty;
  int knob_boundary;
  int knob_walk;
  int knob_special;
  int knob_odd;
  int knob_gap;
  int knob_sparse;
  int knob_tail;
  logic [127:0] force_ones;

  // the peak workload's positions: each port sends one footprint to every queue in each group of
  // eight that it sends, in a random order within the group
  bit knob_balanced;
  int balance_order[4][$];

  // directed footprints go ahead of the random sources, and a one-shot offer is withdrawn after one edge
  footprint_t directed[4][$];
  bit directed_once[4][$];
  bit offer_once[4];
  bit offer_live[4];
  longint taken_cycle[4];
  footprint_entry recent[4];

  // walker for neighbour-rich positions
  int walk_left;
  int walk_column;
  logic walk_rate;
  logic [11:0] walk_origin;
  logic [11:0] walk_x;
  logic [11:0] walk_y;
  logic [15:0] walk_dzdx;
  logic [15:0] walk_dzdy;

  // shader engine receivers
  int buffer_size[8];
  int buffer_fill[8];
  int credit_held[8];
  int credit_owed[8];
  longint grant_cycle[8];
  bit consume_on;
  int consume_pct;
  int return_pct;
  int pair_pct;
  int grant_spread;
  bit credits_held;

  // each tile's dispatch lanes hold their last quad while not valid
  logic [255:0] quad_held[8];
  longint tile_quads[8];
  longint port_taken[4];

  // credits driven around a tile's release from the core reset, counted from the first edge after rst_n rises
  bit edge_probe;
  longint probe_release;

  // scoreboard
  config_epoch epochs[$];
  footprint_entry streams[32][$];
  footprint_entry current[8];
  quad_list candidates[8][$];
  int position[8];
  neighbour_history history;
  int outstanding;
  longint serial_next;
  longint accepted_total;
  longint quads_total;
  longint started_total;

  // loop model of backed-up tiles, as quads left in head and next and the counts of the entries behind
  bit pair_collect;
  bit pair_on;
  bit pair_sending[8];
  int pair_head[8];
  int pair_next[8];
  int pair_counts[8][$];
  logic [15:0] pair_masks[8][$];

  // reset and mbist observation
  bit core_reset_seen;
  bit core_was_reset;
  bit receivers_live;
  bit run_level;
  tap_state_t tap_state;
  real presetn_fall;
  bit pready_reported;
  real reset_release;
  real run_block_from;
  longint stall_streak;
  longint stall_longest;
  bit window_on;
  longint window_cycles;
  longint window_quads;

  // apb register view
  logic [31:0] reg_ctrl;
  logic [31:0] reg_thresh;

  logic [15:0] slope_palette[16];
  logic [15:0] special_palette[8];
  logic [15:0] threshold_palette[10];

  function automatic void fatal(string reason);
    if (halted)
      return;
    halted = 1'b1;
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, reason);
    $finish;
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) begin
      if (check_failures < 20)
        $display("[%0.3f ns, cycle %0d] check failed: %s", $realtime, cycle, reason);
      if (check_failures == 0)
        first_failure = reason;
      check_failures++;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic void reseed(int value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'hbf58_476d_1ce4_e5b9);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // configuration epochs

  function automatic void add_epoch(logic [31:0] ctrl, logic [31:0] thresh, real start, real settle, bit committed = 0);
    config_epoch epoch;
    epoch = new;
    epoch.committed = committed;
    epoch.ctrl = ctrl;
    epoch.thresh = thresh;
    epoch.start = start;
    epoch.settle = settle;
    epochs.push_back(epoch);
  endfunction

  function automatic bit epoch_allowed(int index, real when, real accepted);
    if (epochs[index].start > when)
      return 0;
    for (int later = index + 1; later < epochs.size(); later++)
      if (accepted >= epochs[later].settle)
        return 0;
    return 1;
  endfunction

  function automatic void show_epochs();
    if (halted)
      return;
    foreach (epochs[j])
      $display("configuration %0d: CTRL %h THRESH %h from %0.3f ns, settled %0.3f ns", j, epochs[j].ctrl, epochs[j].thresh,
               epochs[j].start, epochs[j].settle);
  endfunction

  // scoreboard

  function automatic void flush_scoreboard();
    for (int s = 0; s < 32; s++)
      streams[s].delete();
    for (int t = 0; t < 8; t++) begin
      current[t] = null;
      candidates[t].delete();
      position[t] = 0;
    end
    history.clear();
    outstanding = 0;
  endfunction

  function automatic void accept_batch(footprint_t footprints[$], int ports[$], real now);
    footprint_entry batch[$];
    footprint_entry entry;
    footprint_t variant;
    int queue;
    bit known;

    foreach (footprints[i]) begin
      entry = new;
      entry.fp = footprints[i];
      entry.fp[125] = 1'b0;
      entry.port = ports[i];
      entry.accepted = now;
      entry.serial = serial_next++;
      entry.queues = '0;
      entry.done = 0;
      entry.started = -1;
      for (int j = 0; j < epochs.size(); j++) begin
        if (!epoch_allowed(j, now, now))
          continue;
        for (int k = 0; k < epochs.size(); k++) begin
          if (!epoch_allowed(k, now, now))
            continue;
          variant = entry.fp;
          variant[125] = history.disc(entry.fp, epochs[k].thresh[15:0], epochs[k].thresh[31:16]);
          queue = int'(steer_queue(entry.fp, epochs[j].ctrl[5:4]));
          known = 0;
          foreach (entry.variants[v])
            if (entry.variants[v] == variant && entry.variant_queue[v] == queue)
              known = 1;
          if (!known) begin
            entry.variants.push_back(variant);
            entry.variant_queue.push_back(queue);
          end
          entry.queues[queue] = 1'b1;
        end
      end
      if (entry.queues == 0)
        fatal("scoreboard has no configuration for an accepted footprint");
      if (trace_accept)
        foreach (entry.variants[v])
          $display("[%0.3f ns, cycle %0d] port %0d footprint %0d %h queue %0d disc %b", now, cycle, entry.port, entry.serial,
                   entry.fp, entry.variant_queue[v], entry.variants[v][125]);
      batch.push_back(entry);
      recent[entry.port] = entry;
    end

    foreach (footprints[i])
      history.push(footprints[i]);

    foreach (batch[i]) begin
      accepted_total++;
      if (quad_count(batch[i].fp, 3'b000) == 0)
        continue;
      for (int q = 0; q < 8; q++)
        if (batch[i].queues[q])
          streams[4 * q + batch[i].port].push_back(batch[i]);
      outstanding++;
      if (pair_collect) begin
        if (batch[i].variants.size() != 1 || epochs.size() != 1)
          fatal("loop model needs one configuration and one outcome per footprint");
        else
          pair_counts[batch[i].variant_queue[0]].push_back(quad_count(batch[i].variants[0], epochs[0].ctrl[2:0]));
      end
    end
  endfunction

  function automatic bit same_quads(quad_t first[$], quad_t second[$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] !== second[i])
        return 0;
    return 1;
  endfunction

  function automatic void build_candidates(footprint_entry entry, int tile, real now, ref quad_list result[$]);
    quad_t quads[$];
    quad_list list;
    bit known;

    result.delete();
    foreach (entry.variants[v]) begin
      if (entry.variant_queue[v] != tile)
        continue;
      for (int j = 0; j < epochs.size(); j++) begin
        if (!epoch_allowed(j, now, entry.accepted))
          continue;
        quads.delete();
        footprint_quads(entry.variants[v], epochs[j].ctrl[2:0], quads);
        known = 0;
        foreach (result[k])
          if (same_quads(result[k].quads, quads))
            known = 1;
        if (!known && quads.size() > 0) begin
          list = new;
          list.quads = quads;
          result.push_back(list);
        end
      end
    end
  endfunction

  function automatic bit first_quad_matches(quad_list lists[$], quad_t quad);
    foreach (lists[k])
      if (lists[k].quads[0] == quad)
        return 1;
    return 0;
  endfunction

  function automatic void start_footprint(int tile, quad_t quad, real now);
    quad_list found[$];
    quad_list lists[$];
    footprint_entry entry;
    int found_port;
    int found_index;
    int stream;
    string heads;

    found_port = -1;
    found_index = -1;
    heads = "";
    for (int p = 0; p < 4 && found_port < 0; p++) begin
      stream = 4 * tile + p;
      while (streams[stream].size() > 0 && (streams[stream][0].done || !streams[stream][0].queues[tile]))
        void'(streams[stream].pop_front());
      for (int i = 0; i < streams[stream].size(); i++) begin
        entry = streams[stream][i];
        if (entry.done || !entry.queues[tile])
          continue;
        build_candidates(entry, tile, now, lists);
        if (lists.size() > 0 && first_quad_matches(lists, quad)) begin
          found_port = p;
          found_index = i;
          found = lists;
          break;
        end
        if (i == 0 && lists.size() > 0)
          heads = {heads, $sformatf(" port %0d expects %h (footprint %h accepted at %0.3f ns);", p, lists[0].quads[0], entry.fp, entry.accepted)};
        if ($countones(entry.queues) < 2)
          break;
      end
    end

    if (found_port < 0) begin
      show_epochs();
      fatal($sformatf("tile %0d sent quad %h, which is not the next quad of any port's footprints:%s", tile, quad, heads));
      return;
    end

    stream = 4 * tile + found_port;
    for (int i = 0; i < found_index; i++) begin
      entry = streams[stream][0];
      if (!entry.done && entry.queues[tile]) begin
        entry.queues[tile] = 1'b0;
        if (entry.queues == 0)
          fatal($sformatf("footprint %0d from port %0d was overtaken on tile %0d and never dispatched", entry.serial, entry.port, tile));
      end
      void'(streams[stream].pop_front());
    end
    entry = streams[stream].pop_front();
    entry.queues = 8'b1 << tile;
    entry.started = started_total++;
    current[tile] = entry;
    candidates[tile] = found;
    position[tile] = 0;
  endfunction

  function automatic void take_quad(int tile, quad_t quad, real now);
    quad_list kept[$];
    bit finished;

    if (current[tile] == null)
      start_footprint(tile, quad, now);
    if (current[tile] == null)
      return;

    for (int k = 0; k < candidates[tile].size(); k++)
      if (position[tile] < candidates[tile][k].quads.size() && candidates[tile][k].quads[position[tile]] == quad)
        kept.push_back(candidates[tile][k]);
    if (kept.size() == 0)
      fatal($sformatf("tile %0d quad %0d of footprint %0d (port %0d): expected %h, seen %h", tile, position[tile],
                      current[tile].serial, current[tile].port,
                      position[tile] < candidates[tile][0].quads.size() ? candidates[tile][0].quads[position[tile]] : '0, quad));
    if (kept.size() == 0)
      return;
    candidates[tile] = kept;
    position[tile]++;

    if (quad[124]) begin
      finished = 0;
      foreach (kept[k])
        if (kept[k].quads.size() == position[tile])
          finished = 1;
      if (!finished)
        fatal($sformatf("tile %0d ended footprint %0d after %0d quads", tile, current[tile].serial, position[tile]));
      current[tile].done = 1;
      current[tile] = null;
      outstanding--;
    end
  endfunction

  function automatic bit scoreboard_idle();
    if (outstanding != 0)
      return 0;
    for (int t = 0; t < 8; t++)
      if (current[t] != null)
        return 0;
    return 1;
  endfunction

  // one loop cycle of a backed-up tile, whose pick takes the first two quads of head and then of next
  function automatic void pair_step(int tile, int sent);
    int ready;
    ready = pair_head[tile] + pair_next[tile];
    if (ready > 2)
      ready = 2;
    if (sent > 0)
      pair_sending[tile] = 1'b1;
    if (sent > ready)
      check(0, $sformatf("tile %0d sent %0d quads with %0d left in head and next", tile, sent, ready));
    else if (pair_sending[tile] && sent < ready)
      check(0, $sformatf("tile %0d sent %0d quads with %0d ready in head and next and credits to spare", tile, sent, ready));

    if (pair_head[tile] > sent) begin
      pair_head[tile] -= sent;
      if (pair_next[tile] == 0 && pair_counts[tile].size() > 0)
        pair_next[tile] = pair_counts[tile].pop_front();
    end else if (pair_head[tile] + pair_next[tile] > sent) begin
      pair_head[tile] = pair_head[tile] + pair_next[tile] - sent;
      pair_next[tile] = pair_counts[tile].size() > 0 ? pair_counts[tile].pop_front() : 0;
    end else begin
      pair_head[tile] = pair_counts[tile].size() > 0 ? pair_counts[tile].pop_front() : 0;
      pair_next[tile] = 0;
    end
  endfunction

  // traffic

  function automatic void walker_next(ref footprint_t fp);
    int step;
    if (walk_left == 0) begin
      walk_rate = chance(knob_rate4);
      walk_origin = 12'(random_word());
      walk_y = 12'(random_word());
      if (walk_rate) begin
        walk_origin[0] = 1'b0;
        walk_y[0] = 1'b0;
      end
      walk_x = walk_origin;
      walk_column = 0;
      walk_left = 40;
    end
    step = walk_rate ? 2 : 1;
    fp[120] = walk_rate;
    fp[107:96] = walk_x;
    fp[119:108] = walk_y;
    if (!chance(60))
      walk_dzdx = slope_palette[random_below(16)];
    if (!chance(60))
      walk_dzdy = slope_palette[random_below(16)];
    fp[79:64] = walk_dzdx;
    fp[95:80] = walk_dzdy;
    walk_column++;
    walk_x = walk_x + 12'(step);
    if (walk_column == 5) begin
      walk_column = 0;
      walk_x = walk_origin;
      walk_y = walk_y + 12'(step);
    end
    walk_left--;
  endfunction

  // coverage on a few quads picked at random, so the set quad bits can lie far apart
  function automatic logic [63:0] scattered_coverage(bit rate, int quads);
    logic [63:0] coverage;
    int limit;
    int placed;
    int q;
    coverage = '0;
    limit = rate ? 16 : 4;
    placed = 0;
    while (placed < quads && placed < limit) begin
      q = random_below(limit);
      if (coverage[4 * q +: 4] == 4'h0) begin
        coverage[4 * q +: 4] = chance(30) ? 4'hf : 4'(1 + random_below(15));
        placed++;
      end
    end
    return coverage;
  endfunction

  function automatic footprint_t make_footprint();
    footprint_t fp;
    logic [63:0] coverage;
    int pick;

    fp = {random_word(), random_word(), random_word(), random_word()};
    fp[120] = chance(knob_rate4);
    if (chance(knob_walk)) begin
      walker_next(fp);
    end else begin
      if (chance(50)) begin
        fp[79:64] = slope_palette[random_below(16)];
        fp[95:80] = slope_palette[random_below(16)];
      end
      if (fp[120] && !chance(knob_odd)) begin
        fp[96] = 1'b0;
        fp[108] = 1'b0;
      end
    end
    if (chance(knob_special))
      fp[79:64] = special_palette[random_below(8)];
    if (chance(knob_special))
      fp[95:80] = special_palette[random_below(8)];

    pick = random_below(100);
    if (pick < knob_empty) begin
      coverage = '0;
    end else if (pick < knob_empty + knob_full) begin
      coverage = '1;
    end else if (pick < knob_empty + knob_full + knob_sparse) begin
      coverage = scattered_coverage(fp[120], 1 + random_below(fp[120] ? 5 : 2));
    end else if (pick < knob_empty + knob_full + knob_sparse + knob_tail) begin
      coverage = {16'hffff, 16'(random_word()), random_word()};
    end else begin
      for (int q = 0; q < 16; q++) begin
        case (random_below(4))
          0: coverage[4 * q +: 4] = 4'h0;
          1: coverage[4 * q +: 4] = 4'hf;
          default: coverage[4 * q +: 4] = 4'(random_word());
        endcase
      end
    end
    if (fp[120])
      fp[63:0] = coverage;
    else
      fp[15:0] = coverage[15:0];

    fp[124:121] = chance(knob_boundary) ? 4'(random_below(15) + 1) : 4'h0;
    return fp | force_ones;
  endfunction

  // a random position that steering sends to the given queue under the committed square size
  function automatic footprint_t place_footprint(footprint_t fp, int queue);
    do begin
      fp[107:96] = 12'(random_word());
      fp[119:108] = 12'(random_word());
      if (fp[120]) begin
        fp[96] = 1'b0;
        fp[108] = 1'b0;
      end
    end while (int'(steer_queue(fp, reg_ctrl[5:4])) != queue);
    return fp;
  endfunction

  // the next footprint of a port under knob_balanced, at a random position of the next queue in the
  // port's group of eight, which is drawn afresh in a random order when the last group ends
  function automatic footprint_t balanced_footprint(int port);
    int order[8];
    int pick;
    int held;
    if (balance_order[port].size() == 0) begin
      for (int q = 0; q < 8; q++)
        order[q] = q;
      for (int q = 7; q > 0; q--) begin
        pick = random_below(q + 1);
        held = order[q];
        order[q] = order[pick];
        order[pick] = held;
      end
      for (int q = 0; q < 8; q++)
        balance_order[port].push_back(order[q]);
    end
    return place_footprint(make_footprint(), balance_order[port].pop_front());
  endfunction

  function automatic footprint_t aimed_footprint(int queue);
    footprint_t fp;
    fp = make_footprint();
    if (quad_count(fp, 3'b000) == 0)
      fp[0] = 1'b1;
    return place_footprint(fp, queue);
  endfunction

  // full coverage, no boundary flag and flat slopes, so the footprint passes as one quad next to any neighbour
  function automatic footprint_t passing_footprint(int queue);
    footprint_t fp;
    fp = {random_word(), random_word(), random_word(), random_word()};
    fp[120] = 1'b1;
    fp[63:0] = '1;
    fp[95:64] = '0;
    fp[124:121] = 4'h0;
    return place_footprint(fp, queue);
  endfunction

  // failing footprints with scattered quad bits of every count, and a few passing ones. Most take the
  // next of the tile's two-bit quad masks, so that over the run every pair of quads is picked.
  function automatic footprint_t loop_footprint(int queue);
    footprint_t fp;
    logic [15:0] mask;
    fp = {random_word(), random_word(), random_word(), random_word()};
    fp[124:121] = 4'(1 + random_below(15));
    if (pair_masks[queue].size() > 0 && chance(75)) begin
      mask = pair_masks[queue].pop_front();
      fp[120] = 1'b1;
      for (int q = 0; q < 16; q++)
        fp[4 * q +: 4] = mask[q] ? 4'(1 + random_below(15)) : 4'h0;
      return place_footprint(fp, queue);
    end
    fp[120] = !chance(35);
    if (fp[120])
      fp[63:0] = scattered_coverage(1'b1, 1 + random_below(16));
    else
      fp[15:0] = scattered_coverage(1'b0, 1 + random_below(4));
    if (chance(12)) begin
      fp[63:0] = '1;
      fp[124:121] = 4'h0;
    end
    return place_footprint(fp, queue);
  endfunction

  function automatic logic [1:0] credit_pattern(int count);
    if (count == 2)
      return 2'b11;
    if (count == 1)
      return chance(50) ? 2'b01 : 2'b10;
    return 2'b00;
  endfunction

  function automatic bit run_blocking(real now);
    return run_level && now >= run_block_from;
  endfunction

  // core clock: handshakes, dispatch, receivers and sources

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  always @(posedge rst_n)
    reset_release = $realtime;

  always @(posedge presetn)
    reset_release = $realtime;

  always @(negedge presetn)
    presetn_fall = $realtime;

  always @(negedge trst_n)
    tap_state = TAP_RESET;

  always @(posedge pclk)
    if (!presetn && presetn_fall > 0.0 && $realtime > presetn_fall && apb_pready !== 1'b0 && !pready_reported) begin
      pready_reported = 1'b1;
      check(0, "apb_pready not 0 while presetn is asserted");
    end

  always @(posedge clk) begin : core_cycle
    real now;
    bit in_reset;
    bit [3:0] taken;
    footprint_t batch[$];
    int batch_ports[$];
    int sent;
    int used;
    int returned;

    now = $realtime;
    cycle = cycle + 1;
    if (halted)
      disable core_cycle;
    batch.delete();
    batch_ports.delete();
    in_reset = !rst_n || core_reset_seen;
    core_reset_seen = 1'b0;

    for (int p = 0; p < 4; p++) begin
      taken[p] = rast_valid[p] && rast_ready[p] !== 1'b0;
      if (taken[p] && in_reset)
        fatal($sformatf("port %0d accepted a footprint at a clk edge with rst_n asserted", p));
      if (taken[p] && rast_ready[p] !== 1'b1)
        fatal($sformatf("port %0d ready is unknown while valid", p));
      if (taken[p] && !presetn && now > presetn_fall + 5.0 * clk_period)
        fatal($sformatf("port %0d accepted a footprint while presetn was asserted", p));
      if (taken[p] && run_blocking(now))
        fatal($sformatf("port %0d accepted a footprint while an MBIST run was active", p));
      if (taken[p]) begin
        batch.push_back(rast_data[p]);
        batch_ports.push_back(p);
        taken_cycle[p] = cycle;
        port_taken[p]++;
      end
    end
    if (batch.size() > 0)
      accept_batch(batch, batch_ports, now);

    if (rast_valid == 4'hf && taken == 0)
      stall_streak++;
    else
      stall_streak = 0;
    if (stall_streak > stall_longest)
      stall_longest = stall_streak;

    if (in_reset) begin
      flush_scoreboard();
      core_was_reset = 1'b1;
      for (int t = 0; t < 8; t++) begin
        buffer_fill[t] = 0;
        credit_held[t] = 0;
        credit_owed[t] = 0;
        grant_cycle[t] = -1;
        disp_credit[t] <= 2'b00;
        quad_held[t] = '0;
      end
    end else begin
      if (core_was_reset) begin
        core_was_reset = 1'b0;
        receivers_live = 1'b1;
        probe_release = cycle;
        epochs.delete();
        add_epoch(reg_ctrl, reg_thresh, 0.0, 0.0);
        for (int t = 0; t < 8; t++)
          grant_cycle[t] = credits_held ? -1 : cycle + 16 + random_below(grant_spread + 1);
      end

      for (int t = 0; t < 8; t++) begin
        if (!receivers_live)
          continue;
        if ($isunknown(disp_valid[t]))
          fatal($sformatf("tile %0d disp_valid is unknown", t));
        if (disp_valid[t] == 2'b10)
          fatal($sformatf("tile %0d sent lane 1 without lane 0", t));
        sent = disp_valid[t][0] + disp_valid[t][1];
        if (sent > credit_held[t])
          fatal($sformatf("tile %0d sent %0d quads holding %0d credits", t, sent, credit_held[t]));
        // a lane that is not valid holds the last quad that it carried, or zeros from the core reset on
        for (int lane = 0; lane < 2; lane++) begin
          if (disp_valid[t][lane])
            quad_held[t][128 * lane +: 128] = disp_quad[t][128 * lane +: 128];
          else if (disp_quad[t][128 * lane +: 128] !== quad_held[t][128 * lane +: 128])
            fatal($sformatf("tile %0d lane %0d changed while not valid: held %h, now %h", t, lane,
                            quad_held[t][128 * lane +: 128], disp_quad[t][128 * lane +: 128]));
        end
        tile_quads[t] += sent;
        credit_held[t] -= sent;
        buffer_fill[t] += sent;
        if (pair_on)
          pair_step(t, sent);
        for (int lane = 0; lane < sent; lane++)
          take_quad(t, disp_quad[t][128 * lane +: 128], now);
        quads_total += sent;
        if (window_on)
          window_quads += sent;

        if (grant_cycle[t] == cycle)
          credit_owed[t] += buffer_size[t];
        if (consume_on && buffer_fill[t] > 0 && chance(consume_pct)) begin
          used = (buffer_fill[t] > 1 && chance(pair_pct)) ? 2 : 1;
          buffer_fill[t] -= used;
          credit_owed[t] += used;
        end
        returned = 0;
        if (credit_owed[t] > 0 && chance(return_pct))
          returned = (credit_owed[t] > 1 && chance(pair_pct)) ? 2 : 1;
        credit_owed[t] -= returned;
        credit_held[t] += returned;
        disp_credit[t] <= credit_pattern(returned);
        // the tile leaves the core reset at the fourth edge after rst_n rises: a credit for that edge is
        // lost, one for the fifth is counted
        if (edge_probe && cycle == probe_release + 2)
          disp_credit[t] <= 2'b01;
        if (edge_probe && cycle == probe_release + 3) begin
          disp_credit[t] <= 2'b10;
          credit_held[t] += 1;
        end
      end
    end
    if (window_on)
      window_cycles++;

    for (int p = 0; p < 4; p++) begin
      if (taken[p] || !rast_valid[p] || offer_once[p]) begin
        offer_once[p] = 1'b0;
        offer_live[p] = 1'b0;
        if (directed[p].size() > 0) begin
          rast_valid[p] <= 1'b1;
          rast_data[p] <= directed[p].pop_front();
          offer_once[p] = directed_once[p].pop_front();
          offer_live[p] = 1'b1;
        end else if (source_on[p] && !chance(knob_gap)) begin
          rast_valid[p] <= 1'b1;
          rast_data[p] <= knob_balanced ? balanced_footprint(p) : make_footprint();
        end else begin
          rast_valid[p] <= 1'b0;
        end
      end
    end

    -> cycle_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic drain(int limit);
    int waited;
    source_on = '0;
    consume_on = 1'b1;
    waited = 0;
    while ((rast_valid != 0 || !scoreboard_idle()) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (rast_valid != 0)
      fatal($sformatf("drain: ports %b still hold footprints after %0d cycles", rast_valid, limit));
    if (!scoreboard_idle())
      fatal($sformatf("drain: %0d accepted footprints not dispatched after %0d cycles", outstanding, limit));
  endtask

  task automatic wait_accepting(int limit);
    longint previous;
    int waited;
    previous = accepted_total;
    waited = 0;
    while (accepted_total == previous && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (accepted_total == previous)
      fatal($sformatf("no footprint accepted within %0d cycles", limit));
  endtask

  task automatic wait_ready(bit [3:0] ports, int limit);
    int waited;
    waited = 0;
    while ((rast_ready & ports) !== ports && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if ((rast_ready & ports) !== ports)
      fatal($sformatf("ports %b not ready within %0d cycles", ports, limit));
  endtask

  task automatic wait_directed(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int p = 0; p < 4; p++)
        if (directed[p].size() > 0 || offer_live[p])
          busy = 1'b1;
      if (busy) begin
        @(cycle_done);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy)
      fatal($sformatf("directed footprints still offered after %0d cycles", limit));
  endtask

  // apb master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    logic ready;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;

    // sampled a quarter cycle before the completing edge, where every registered slave output is settled
    forever begin
      #(PCLK_PERIOD / 4.0);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > 16)
        fatal($sformatf("apb: pready low for 16 cycles at address %h", address));
      @(negedge pclk);
    end
    if (trace_apb)
      $display("[%0.3f ns] apb %s %h data %h read %h error %b", $realtime, write ? "write" : "read", address, data, read_data, error);
    if (!write && address == ADDR_COMMIT && read_data === 32'h0)
      foreach (epochs[j])
        if (epochs[j].committed && epochs[j].settle > $realtime)
          epochs[j].settle = $realtime;
    if (write && !error) begin
      case (address)
        ADDR_CTRL: reg_ctrl = data & 32'h37;
        ADDR_THRESH: reg_thresh = data;
        default: ;
      endcase
      case (address)
        ADDR_CTRL, ADDR_THRESH:
          if ($realtime < reset_release + RESET_LEAK_WINDOW)
            add_epoch(reg_ctrl, reg_thresh, $realtime, NEVER);
        ADDR_COMMIT: add_epoch(reg_ctrl, reg_thresh, $realtime, NEVER, 1'b1);
        default: ;
      endcase
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    check(error === (address > ADDR_ID), $sformatf("apb write %h: pslverr %b", address, error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    check(error === (address > ADDR_ID), $sformatf("apb read %h: pslverr %b", address, error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    check(data === expected, $sformatf("apb read %h: expected %h, read %h", address, expected, data));
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_COMMIT, status);
      polls++;
    end while (status[1:0] != 0 && polls < 40);
    check(status === 32'h0, $sformatf("COMMIT status stuck at %h", status));
  endtask

  task automatic program_config(logic [31:0] ctrl, logic [31:0] thresh);
    logic [31:0] status;
    apb_write(ADDR_CTRL, ctrl);
    apb_write(ADDR_THRESH, thresh);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_read(ADDR_COMMIT, status);
    check(status[1:0] != 0, $sformatf("COMMIT read %h right after a commit", status));
    wait_commit_idle();
    apb_expect(ADDR_CTRL, ctrl & 32'h37);
    apb_expect(ADDR_THRESH, thresh);
  endtask

  // test access port

  // kept a function of its own in the simulator's C++: inlined in every tap step, it gave the test
  // sequence's coroutine more lambdas than the C++ compiler numbers apart in the coverage build
  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    /*verilator no_inline_task*/
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    if (tap_state == TAP_UPDATE_DR)
      -> tap_update_coming;
    @(posedge tck);
    tdo = tap_tdo;
    if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR)
      check(tdo === 1'b0, $sformatf("tdo %b outside a shift state", tdo));
    tap_state = tap_next(tap_state, tms);
    if (tap_state == TAP_RESET)
      run_level = 1'b0;
  endtask

  // the tap leaves reset at the second tck edge after trst_n rises, so tms counts from the third
  task automatic tap_after_release();
    repeat (2) @(posedge tck);
    tap_idle(1);
  endtask

  task automatic tap_idle(int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_resync();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    check(captured === 4'b0001, $sformatf("instruction register captured %b", captured));
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // shifts length bits, first bit first; run_value >= 0 marks an MBIST_CTRL update
  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out, input int run_value = -1);
    logic bit_out;
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      if ($isunknown(bit_out))
        check(0, $sformatf("tdo unknown in bit %0d of a %0d-bit shift", i, length));
      data_out[i] = bit_out;
    end
    if (run_value == 0)
      run_level = 1'b0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (run_value == 1) begin
      run_level = 1'b1;
      run_block_from = $realtime + 5.0 * clk_period;
    end
  endtask

  // instruction scan that stops in Pause-IR after two bits
  task automatic tap_instruction_paused(logic [3:0] code, int pause);
    logic unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_step(1'b0, 1'b0, unused);
    repeat (pause) tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    check(captured === 4'b0001, $sformatf("instruction register captured %b in a paused scan", captured));
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // data scan that stops in Pause-DR after split bits
  task automatic tap_data_paused(int length, int split, int pause, logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], bit_out);
      if ($isunknown(bit_out))
        check(0, $sformatf("tdo unknown in bit %0d of a paused %0d-bit shift", i, length));
      data_out[i] = bit_out;
      if (i == split - 1) begin
        tap_step(1'b0, 1'b0, unused);
        repeat (pause) tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_read_idcode(string when);
    logic [63:0] value;
    tap_data(32, '0, value);
    check(value[31:0] === IDCODE_VALUE, $sformatf("IDCODE %s: read %h", when, value[31:0]));
    if (value[31:0] !== IDCODE_VALUE)
      tap_resync();
  endtask

  task automatic tap_check_bypass();
    logic [63:0] value;
    tap_instruction(IR_BYPASS);
    tap_data(9, 64'h0b5, value);
    check(value[8:0] === 9'h16a, $sformatf("BYPASS: shifted 0b5, read %h", value[8:0]));
    tap_instruction(4'b0110);
    tap_data(9, 64'h0b5, value);
    check(value[8:0] === 9'h16a, $sformatf("unused code 0110: shifted 0b5, read %h", value[8:0]));
  endtask

  task automatic mbist_set_run(bit value);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, {63'b0, value}, captured, int'(value));
    check(captured[0] === !value, $sformatf("MBIST_CTRL captured %b before writing %b", captured[0], value));
  endtask

  task automatic mbist_status(output logic [16:0] status);
    logic [63:0] value;
    tap_data(17, '0, value);
    status = value[16:0];
  endtask

  task automatic mbist_start();
    tap_instruction(IR_IDCODE);
    tap_read_idcode("before MBIST");
    mbist_set_run(1'b1);
  endtask

  task automatic mbist_wait_done(logic [15:0] expected_fail);
    logic [16:0] status;
    int polls;
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_idle(20);
      mbist_status(status);
      check(status[0] === 1'b1 || status[16:1] === 16'h0, $sformatf("fail bits %h before done", status[16:1]));
      polls++;
    end while (status[0] !== 1'b1 && polls < 60);
    check(status[0] === 1'b1, $sformatf("MBIST not done after %0d polls, status %h", polls, status));
    check(status[16:1] === expected_fail, $sformatf("MBIST fail bits %h, expected %h", status[16:1], expected_fail));
  endtask

  // resets

  task automatic pulse_rst_n(real offset, int length_cycles);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    #(length_cycles * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(real offset);
    @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    reg_ctrl = CTRL_RESET;
    reg_thresh = THRESH_RESET;
    add_epoch(CTRL_RESET, THRESH_RESET, $realtime, $realtime + 6.0 * clk_period);
    #(4.0 * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  task automatic pulse_trst_n(real offset);
    @(posedge tck);
    #(offset);
    trst_n = 1'b0;
    tap_tms = 1'b0;
    run_level = 1'b0;
    #(4.0 * TCK_PERIOD);
    trst_n = 1'b1;
  endtask

  // traffic profiles

  task automatic profile_mixed();
    knob_rate4 = 50;
    knob_full = 35;
    knob_empty = 5;
    knob_boundary = 20;
    knob_walk = 50;
    knob_special = 5;
    knob_odd = 5;
    knob_gap = 10;
    knob_sparse = 10;
  endtask

  task automatic profile_light();
    knob_rate4 = 15;
    knob_full = 40;
    knob_empty = 5;
    knob_boundary = 20;
    knob_walk = 60;
    knob_special = 5;
    knob_odd = 5;
    knob_gap = 20;
    knob_sparse = 10;
  endtask

  task automatic profile_random();
    knob_rate4 = random_below(101);
    knob_full = random_below(70);
    knob_empty = random_below(10);
    knob_boundary = random_below(60);
    knob_walk = random_below(90);
    knob_special = random_below(20);
    knob_odd = random_below(15);
    knob_gap = random_below(90);
    knob_sparse = random_below(30);
    consume_pct = 20 + random_below(81);
    return_pct = 30 + random_below(71);
  endtask

  function automatic logic [31:0] random_ctrl();
    return 32'(random_word()) & 32'h37;
  endfunction

  function automatic logic [31:0] random_thresh();
    return {threshold_palette[random_below(10)], threshold_palette[random_below(10)]};
  endfunction

  function automatic logic [15:0] stuck_list_mask(string list);
    logic [15:0] mask;
    int start;
    mask = '0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          mask |= stuck_fail_mask(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    return mask;
  endfunction

  function automatic logic [15:0] stuck_fail_mask(string path);
    int slot;
    int half;
    logic [15:0] mask;
    slot = -1;
    half = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_slot" && path.getc(i + 6) >= 8'h30 && path.getc(i + 6) <= 8'h37)
        slot = path.getc(i + 6) - 8'h30;
    for (int i = 0; i + 3 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "u_lo")
        half = 0;
      if (path.substr(i, i + 3) == "u_hi")
        half = 1;
    end
    mask = '0;
    for (int s = 0; s < 8; s++)
      for (int h = 0; h < 2; h++)
        if ((slot < 0 || slot == s) && (half < 0 || half == h))
          mask[2 * s + h] = 1'b1;
    return mask;
  endfunction

  // directed phases

  // ports that offer to one queue in one cycle are granted round robin from the queue's pointer,
  // which moves past each port granted. A pointer not yet known is taken from its first grant.
  task automatic round_robin_phase(int count);
    round_record rounds[$];
    round_record round;
    footprint_entry ordered[$];
    footprint_entry entry;
    footprint_t fp;
    bit [3:0] ports;
    int pointer[8];
    int expected[$];
    int first;
    int queue;
    string seen;
    string wanted;

    source_on = '0;
    drain(4000);
    program_config(reg_ctrl, reg_thresh);
    for (int r = 0; r < count; r++) begin
      round = new;
      round.queue = chance(50) ? r % 8 : random_below(8);
      ports = 4'(1 + random_below(15));
      wait_ready(ports, 200);
      for (int p = 0; p < 4; p++) begin
        if (ports[p]) begin
          fp = aimed_footprint(round.queue);
          fp[79:64] = 16'h3800 | 16'((4 * r + p) % 1024);
          directed[p].push_back(fp);
          directed_once[p].push_back(1'b0);
        end
      end
      wait_directed(200);
      first = -1;
      for (int p = 0; p < 4; p++) begin
        if (ports[p]) begin
          if (first < 0)
            first = p;
          check(taken_cycle[p] == taken_cycle[first],
                $sformatf("round %0d: ports %b were not all accepted in one cycle (port %0d at %0d, port %0d at %0d)",
                          r, ports, first, taken_cycle[first], p, taken_cycle[p]));
          round.entries.push_back(recent[p]);
        end
      end
      rounds.push_back(round);
      wait_cycles(5 + random_below(6));
    end
    drain(6000);

    for (int q = 0; q < 8; q++)
      pointer[q] = -1;
    foreach (rounds[r]) begin
      queue = rounds[r].queue;
      ordered.delete();
      foreach (rounds[r].entries[i]) begin
        entry = rounds[r].entries[i];
        if (entry.started < 0)
          check(0, $sformatf("round %0d: footprint %0d from port %0d never started", r, entry.serial, entry.port));
        ordered.push_back(entry);
        for (int j = ordered.size() - 1; j > 0 && ordered[j].started < ordered[j - 1].started; j--) begin
          entry = ordered[j];
          ordered[j] = ordered[j - 1];
          ordered[j - 1] = entry;
        end
      end
      if (pointer[queue] < 0)
        pointer[queue] = ordered[0].port;
      expected.delete();
      for (int k = 0; k < 4; k++)
        foreach (ordered[i])
          if (ordered[i].port == (pointer[queue] + k) % 4)
            expected.push_back(ordered[i].port);
      seen = "";
      wanted = "";
      foreach (ordered[i]) begin
        seen = {seen, $sformatf(" %0d", ordered[i].port)};
        wanted = {wanted, $sformatf(" %0d", expected[i])};
      end
      check(seen == wanted, $sformatf("round %0d on queue %0d: ports granted in order%s, round robin gives%s",
                                      r, queue, seen, wanted));
      pointer[queue] = (ordered[ordered.size() - 1].port + 1) % 4;
    end
    $display("round robin: %0d rounds checked", rounds.size());
  endtask

  // credits are held after a core reset until every tile is backed up. From then on the recirculation
  // buffer never runs dry, so each cycle must carry the first two quads of head and next.
  task automatic loop_pairs_phase(int per_tile);
    int order[$];
    int swap;
    int kept;
    int waited;
    bit busy;

    source_on = '0;
    drain(4000);
    program_config(32'h17, THRESH_RESET);
    for (int t = 0; t < 8; t++)
      buffer_size[t] = 63;
    consume_pct = 100;
    return_pct = 100;
    pair_pct = 100;
    credits_held = 1'b1;
    pulse_rst_n(0.5 * clk_period, 16);
    wait_ready(4'h1, 400);

    for (int t = 0; t < 8; t++) begin
      pair_counts[t].delete();
      for (int i = 0; i < per_tile; i++)
        order.push_back(t);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      swap = random_below(i + 1);
      kept = order[i];
      order[i] = order[swap];
      order[swap] = kept;
    end
    pair_collect = 1'b1;
    foreach (order[i]) begin
      directed[0].push_back(loop_footprint(order[i]));
      directed_once[0].push_back(1'b0);
    end
    wait_directed(4 * order.size());
    wait_cycles(100);
    pair_collect = 1'b0;

    for (int t = 0; t < 8; t++) begin
      pair_head[t] = pair_counts[t].size() > 0 ? pair_counts[t].pop_front() : 0;
      pair_next[t] = pair_counts[t].size() > 0 ? pair_counts[t].pop_front() : 0;
      pair_sending[t] = 1'b0;
      grant_cycle[t] = cycle + 2;
    end
    credits_held = 1'b0;
    pair_on = 1'b1;
    waited = 0;
    do begin
      @(cycle_done);
      waited++;
      busy = 1'b0;
      for (int t = 0; t < 8; t++)
        if (pair_head[t] + pair_next[t] > 0 || pair_counts[t].size() > 0)
          busy = 1'b1;
    end while (busy && waited < 3000);
    pair_on = 1'b0;
    if (busy)
      fatal("backed-up tiles still hold quads after 3000 cycles");
    drain(3000);
    $display("loop pairs: %0d footprints through backed-up tiles in %0d cycles", order.size(), waited);
  endtask

  // the core reset empties the neighbour history, so a footprint after it never finds one from before
  task automatic history_reset_phase(bit upper, bit rate, int rotation);
    footprint_t earlier;
    footprint_t later;
    logic [11:0] step;

    source_on = '0;
    drain(4000);
    earlier = {random_word(), random_word(), random_word(), random_word()};
    earlier[120] = rate;
    earlier[63:0] = '1;
    earlier[79:64] = 16'h0000;
    earlier[95:80] = 16'h0000;
    earlier[124:121] = 4'h0;
    earlier = place_footprint(earlier, random_below(8));
    directed[0].push_back(earlier);
    directed_once[0].push_back(1'b0);
    wait_directed(100);
    wait_cycles(4);
    pulse_rst_n(0.4 * clk_period, 16);
    wait_ready(4'h1, 400);

    // infinite slopes fire against any neighbour found
    step = rate ? 12'd2 : 12'd1;
    later = earlier;
    later[79:64] = 16'h7c00;
    later[95:80] = 16'hfc00;
    if (upper)
      later[119:108] = earlier[119:108] + step;
    else
      later[107:96] = earlier[107:96] + step;

    // one at a time, so the k-th footprint is looked up after exactly k others were accepted
    for (int k = 0; k < 16; k++) begin
      directed[(k + rotation) % 4].push_back(later);
      directed_once[(k + rotation) % 4].push_back(1'b0);
      wait_directed(100);
    end
    wait_cycles(50);
  endtask

  // after a core reset each tile gets one credit driven for the fourth clk edge after rst_n rises, which the
  // tile, still in reset, loses, and one for the fifth, which it counts; with traffic each tile then sends
  // exactly one quad, and the receiver check stops a second
  task automatic reset_credit_edge_phase();
    longint quads_before[8];
    source_on = '0;
    drain(4000);
    credits_held = 1'b1;
    edge_probe = 1'b1;
    pulse_rst_n(0.3 * clk_period, 16);
    wait_ready(4'hf, 400);
    edge_probe = 1'b0;
    for (int t = 0; t < 8; t++) begin
      quads_before[t] = tile_quads[t];
      check(credit_held[t] == 1, $sformatf("tile %0d: the receiver counts %0d credits after the edge probe", t,
                                           credit_held[t]));
    end
    // the receivers free no quad, so no further credit comes back
    consume_on = 1'b0;
    source_on = 4'hf;
    wait_cycles(800);
    source_on = '0;
    for (int t = 0; t < 8; t++)
      check(tile_quads[t] - quads_before[t] == 1,
            $sformatf("tile %0d sent %0d quads on the credit for the fifth edge after rst_n rose", t,
                      tile_quads[t] - quads_before[t]));
    for (int t = 0; t < 8; t++)
      grant_cycle[t] = cycle + 2;
    credits_held = 1'b0;
    drain(4000);
    $display("reset credit edge: each tile counted the credit for the fifth edge after rst_n rose, not the fourth");
  endtask

  // a footprint without coverage leaves a tile's test register at once, even while the split register is
  // held, and so takes no place in the tile. Each port feeds one queue whose tile has no dispatch credit,
  // once with footprints with coverage alone and once with empty ones behind the first TILE_HELD, which
  // then reach the test register while the split register is held; the port must take as many more
  // footprints as there are empty ones before it stalls.
  task automatic empty_capacity_phase();
    int empties;
    int taken[2][4];
    longint base[4];
    longint last;
    int waited;
    footprint_t fp;
    footprint_t stream[4][$];

    for (int round = 0; round < 2; round++) begin
      empties = 2 + round * 2;
      for (int p = 0; p < 4; p++) begin
        stream[p].delete();
        for (int i = 0; i < 220; i++)
          stream[p].push_back(aimed_footprint(4 * round + p));
      end
      for (int pass = 0; pass < 2; pass++) begin
        source_on = '0;
        drain(4000);
        credits_held = 1'b1;
        pulse_rst_n(0.5 * clk_period, 16);
        wait_ready(4'hf, 400);
        for (int p = 0; p < 4; p++) begin
          base[p] = port_taken[p];
          foreach (stream[p][i]) begin
            if (pass == 1 && i == TILE_HELD) begin
              for (int e = 0; e < empties; e++) begin
                fp = make_footprint();
                if (fp[120])
                  fp[63:0] = '0;
                else
                  fp[15:0] = '0;
                directed[p].push_back(place_footprint(fp, 4 * round + p));
                directed_once[p].push_back(1'b0);
              end
            end
            directed[p].push_back(stream[p][i]);
            directed_once[p].push_back(1'b0);
          end
        end
        // wait until no port has taken a footprint for 200 cycles
        waited = 0;
        last = cycle;
        do begin
          @(cycle_done);
          waited++;
          for (int p = 0; p < 4; p++)
            if (taken_cycle[p] > last)
              last = taken_cycle[p];
        end while (cycle - last < 200 && waited < 3000);
        check(cycle - last >= 200, "empty capacity: the ports never stalled against tiles with no credit");
        for (int p = 0; p < 4; p++) begin
          taken[pass][p] = int'(port_taken[p] - base[p]);
          directed[p].delete();
          directed_once[p].delete();
        end
        for (int t = 0; t < 8; t++)
          grant_cycle[t] = cycle + 2;
        credits_held = 1'b0;
        drain(4000);
      end
      for (int p = 0; p < 4; p++) begin
        $display("empty capacity: queue %0d took %0d footprints with coverage alone, %0d with %0d empty ones",
                 4 * round + p, taken[0][p], taken[1][p], empties);
        check(taken[1][p] == taken[0][p] + empties,
              $sformatf("queue %0d: %0d footprints taken with %0d empty ones behind %0d held, %0d without",
                        4 * round + p, taken[1][p], empties, TILE_HELD, taken[0][p]));
      end
    end
  endtask

  // port 1 fills a queue whose tile has no dispatch credit, and the tile then gets one credit at a time, each
  // of which reopens the queue for one grant. Port 0 holds a footprint for that queue too, and gets one for a
  // free queue at an offset from each credit that is swept so that some are offered in the reopening cycle.
  task automatic reopen_offer_phase(int queue, int free_queue, int sweep);
    int delay[$];
    int least;
    int most;
    int held;
    int waited;
    longint taken_before;
    longint last;
    longint accepted;
    longint quads_before;
    int saved_return;

    source_on = '0;
    drain(4000);
    saved_return = return_pct;
    return_pct = 100;
    credits_held = 1'b1;
    pulse_rst_n(0.5 * clk_period, 16);
    wait_ready(4'hf, 400);
    consume_on = 1'b0;
    grant_cycle[free_queue] = cycle + 2;

    // queue filled from port 1
    taken_before = port_taken[1];
    for (int i = 0; i < 170; i++) begin
      directed[1].push_back(passing_footprint(queue));
      directed_once[1].push_back(1'b0);
    end
    waited = 0;
    last = cycle;
    do begin
      @(cycle_done);
      waited++;
      if (taken_cycle[1] > last)
        last = taken_cycle[1];
    end while (cycle - last < 100 && waited < 1000);
    check(cycle - last >= 100 && port_taken[1] - taken_before < 170,
          $sformatf("reopen offer: port 1 never stalled against queue %0d", queue));

    // with only ports 0 and 1 asking, round robin alternates, so port 0 gets one more every other event
    directed[0].push_back(passing_footprint(queue));
    directed_once[0].push_back(1'b0);
    for (int e = 0; e < 2 * sweep; e++) begin
      if (e % 2 == 0) begin
        directed[0].push_back(passing_footprint(queue));
        directed_once[0].push_back(1'b0);
      end
      waited = 0;
      while ((directed[0].size() > 0 || offer_live[0]) && waited < 100) begin
        @(cycle_done);
        waited++;
      end
      if (directed[0].size() > 0 || offer_live[0])
        fatal($sformatf("reopen offer: port 0 took no footprint for queue %0d in 100 cycles", queue));
      wait_cycles(8);

      // one tile credit per event
      credit_owed[queue] += 1;
      wait_cycles(e / 2);
      taken_before = port_taken[0];
      quads_before = tile_quads[free_queue];
      directed[0].push_back(passing_footprint(free_queue));
      directed_once[0].push_back(1'b0);
      waited = 0;
      while (port_taken[0] == taken_before && waited < 100) begin
        @(cycle_done);
        waited++;
      end
      if (port_taken[0] == taken_before)
        fatal("reopen offer: port 0 took no footprint in 100 cycles");
      accepted = taken_cycle[0];
      while (tile_quads[free_queue] == quads_before && waited < 200) begin
        @(cycle_done);
        waited++;
      end
      if (tile_quads[free_queue] == quads_before)
        fatal($sformatf("reopen offer: tile %0d sent nothing in 200 cycles", free_queue));
      delay.push_back(int'(cycle - accepted));
      wait_cycles(30);
    end

    // a port offers its oldest footprint whose queue will have a credit, so the one behind waits a cycle at most
    least = delay.min()[0];
    most = delay.max()[0];
    held = 0;
    foreach (delay[e]) begin
      check(delay[e] <= least + 1,
            $sformatf("reopen offer: event %0d: footprint for queue %0d took %0d cycles port to tile, %0d at least",
                      e, free_queue, delay[e], least));
      if (delay[e] == least + 1)
        held++;
    end
    check(held > 0, $sformatf("reopen offer: no footprint for queue %0d waited behind one for queue %0d", free_queue,
                              queue));
    $display("reopen offer: %0d events, footprints for queue %0d took %0d to %0d cycles to their tile, %0d of them %0d",
             delay.size(), free_queue, least, most, held, least + 1);

    for (int p = 0; p < 4; p++) begin
      directed[p].delete();
      directed_once[p].delete();
    end
    for (int t = 0; t < 8; t++)
      if (t != queue && t != free_queue)
        grant_cycle[t] = cycle + 2;
    credits_held = 1'b0;
    return_pct = saved_return;
    drain(4000);
  endtask

  // a lone footprint offered for one clk edge only, the given number of edges from the run bit update on
  // the falling edge of tck in Update-DR; it can be offered from the third edge on
  task automatic offer_at_update(int port, footprint_t fp, int arrival);
    real update;
    int index;
    @(tap_update_coming);
    update = $realtime;
    do begin
      @(cycle_done);
      index = int'($floor(($realtime - update) / clk_period)) + 1;
    end while (index < arrival - 2);
    directed[port].push_back(fp);
    directed_once[port].push_back(1'b1);
  endtask

  // every footprint taken around the rise of the run level reaches its tile
  task automatic mbist_offer_phase(int first_edge, int last_edge);
    logic [63:0] captured;
    longint start;
    for (int port = 0; port < 4; port++) begin
      for (int arrival = first_edge; arrival <= last_edge; arrival++) begin
        source_on = '0;
        drain(4000);
        start = cycle;
        tap_instruction(IR_MBIST_CTRL);
        fork
          tap_data(1, 64'h1, captured, 1);
          offer_at_update(port, aimed_footprint(random_below(8)), arrival);
        join
        check(captured[0] === 1'b0, $sformatf("MBIST_CTRL captured %b before writing 1", captured[0]));
        tap_idle(40);
        $display("mbist offer: port %0d, edge %0d after the run bit update, %s", port, arrival,
                 taken_cycle[port] > start ? $sformatf("taken in cycle %0d", taken_cycle[port]) : "not taken");
        mbist_set_run(1'b0);
        wait_ready(4'hf, 600);
        drain(4000);
      end
    end
  endtask

  // five clocks with tms high reach Test-Logic-Reset, which clears the run bit and so aborts the run
  task automatic mbist_tms_reset_phase();
    logic [63:0] captured;
    logic [16:0] status;
    source_on = 4'hf;
    wait_accepting(400);
    mbist_start();
    tap_idle(10);
    tap_resync();
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h0, captured, 0);
    check(captured[0] === 1'b0, $sformatf("run bit read %b after Test-Logic-Reset by tms", captured[0]));
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status === 17'h0, $sformatf("status %h after Test-Logic-Reset by tms aborted a run", status));
    wait_accepting(600);
    wait_cycles(100);
  endtask

  // tck stops low at the next falling edge
  task automatic tck_stop();
    @(negedge tck);
    tck_stopped = 1'b1;
  endtask

  // tck starts again with a rising edge, so tms is set before it
  task automatic tck_resume(bit tms);
    tap_tms = tms;
    tap_tdi = 1'b0;
    tck_stopped = 1'b0;
    @(posedge tck);
    tap_state = tap_next(tap_state, tms);
  endtask

  // clk edges from now until every port's ready is low, sampled a quarter cycle after each edge
  task automatic edges_to_block(int limit, output int edges);
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      #(clk_period / 4.0);
    end while (rast_ready !== 4'h0 && edges < limit);
  endtask

  // the run bit is set on the falling edge of tck in Update-DR, once with tck stopped there and once
  // with tck running. Ready must be low within four clk edges of that edge, where an update on the
  // next rising edge would take more than five.
  task automatic mbist_update_edge_phase();
    logic unused;
    logic [63:0] captured;
    logic [16:0] status;
    int edges;

    source_on = '0;
    drain(4000);
    wait_ready(4'hf, 600);
    tap_instruction(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    tck_stop();
    run_level = 1'b1;
    run_block_from = $realtime + 5.0 * clk_period;
    edges_to_block(200, edges);
    check(edges <= 4, $sformatf("with tck stopped in Update-DR, ready %b %0d clk edges after the falling edge",
                                rast_ready, edges));
    $display("mbist update: tck stopped in Update-DR, ready low after %0d clk edges", edges);

    // long enough for a whole run, so the first status read shows done
    wait_cycles(3000);
    tck_resume(1'b0);
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status === 17'h1, $sformatf("status %h after a run requested with tck stopped in Update-DR", status));
    mbist_set_run(1'b0);
    wait_ready(4'hf, 600);

    tap_instruction(IR_MBIST_CTRL);
    fork
      tap_data(1, 64'h1, captured, 1);
      begin
        @(tap_update_coming);
        edges_to_block(40, edges);
      end
    join
    check(edges <= 4, $sformatf("with tck running, ready %b %0d clk edges after the falling edge in Update-DR",
                                rast_ready, edges));
    $display("mbist update: tck running, ready low after %0d clk edges", edges);
    tap_idle(20);
    mbist_set_run(1'b0);
    wait_ready(4'hf, 600);
  endtask

  // a core reset that falls between the rising edge into Select-DR-Scan and the Capture-DR edge of a
  // status scan, at ten positions. The read shows the finished run or 0, never done without its fail bits.
  task automatic mbist_reset_read_phase(logic [15:0] expected);
    logic [63:0] value;
    logic [16:0] status;
    real offset;

    source_on = '0;
    drain(4000);
    for (int position = 0; position < 10; position++) begin
      offset = 0.4 + 2.0 * position;
      mbist_start();
      mbist_wait_done(expected);
      fork
        tap_data(17, '0, value);
        begin
          wait (tap_state == TAP_SELECT_DR);
          #(offset);
          rst_n = 1'b0;
          #(20.0 * clk_period);
          rst_n = 1'b1;
        end
      join
      $display("mbist reset read: rst_n %0.1f ns after Select-DR-Scan, status %h", offset, value[16:0]);
      check(value[16:0] === {expected, 1'b1} || value[16:0] === 17'h0,
            $sformatf("status %h read across a core reset %0.1f ns after Select-DR-Scan, expected %h or 0",
                      value[16:0], offset, {expected, 1'b1}));
      mbist_status(status);
      check(status === 17'h0, $sformatf("status %h after a core reset that followed a finished run", status));
      mbist_set_run(1'b0);
      wait_ready(4'hf, 600);
    end
  endtask

  // trst_n with tck stopped in Run-Test/Idle during a run clears the run bit, so ready returns
  task automatic trst_stopped_clock_phase();
    int waited;
    source_on = 4'hf;
    wait_accepting(400);
    mbist_start();
    tck_stop();
    wait_cycles(2000);
    trst_n = 1'b0;
    run_level = 1'b0;
    wait_cycles(100);
    trst_n = 1'b1;
    waited = 0;
    while (rast_ready !== 4'hf && waited < 3000) begin
      @(cycle_done);
      waited++;
    end
    check(rast_ready === 4'hf, $sformatf("ready %b 3000 cycles after trst_n with tck stopped during a run", rast_ready));
    $display("trst_n with tck stopped: ready %b %0d cycles after the release", rast_ready, waited);
    tck_stopped = 1'b0;
    tap_after_release();
    tap_read_idcode("after trst_n with tck stopped");
    wait_accepting(600);
    wait_cycles(100);
  endtask

  // tests

  // rate in hundredths of a fragment a cycle, rounded down so that 64.00 is shown only at 64 or more
  function automatic string rate_text(longint quads, longint cycles);
    longint hundredths;
    hundredths = 400 * quads / cycles;
    return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
  endfunction

  // the peak workload of the specification's Function section: all four ports saturated with failing
  // 4x4-rate footprints, 90% fully covered, each port sending one footprint to every queue in each
  // group of eight, and receivers that return each credit in the cycle after its quad
  task automatic test_workload();
    longint lowest_quads;
    longint lowest_cycles;
    int seed_count;
    string rate;
    real window_start;
    real window_end;

    for (int t = 0; t < 8; t++)
      buffer_size[t] = 63;
    consume_pct = 100;
    return_pct = 100;
    pair_pct = 100;
    knob_rate4 = 100;
    knob_full = 90;
    knob_tail = 10;
    knob_empty = 0;
    knob_boundary = 100;
    knob_walk = 0;
    knob_special = 0;
    knob_odd = 0;
    knob_gap = 0;
    knob_sparse = 0;
    knob_balanced = 1'b1;
    lowest_quads = -1;
    lowest_cycles = 1;
    seed_count = 4;

    // each seed from a core reset, with the queues filled before the window opens
    for (int run = 0; run < seed_count; run++) begin
      reseed(seed + run);
      for (int p = 0; p < 4; p++)
        balance_order[p].delete();
      source_on = 4'hf;
      pulse_rst_n(0.5 * clk_period, 16);
      wait_cycles(2500);
      window_quads = 0;
      window_cycles = 0;
      window_on = 1'b1;
      if (run == 0)
        window_start = $realtime;
      $display("workload: seed %0d window opens with %0d footprints in flight", seed + run, outstanding);
      wait_cycles(40000);
      window_on = 1'b0;
      if (run == 0)
        window_end = $realtime;
      rate = rate_text(window_quads, window_cycles);
      $display("workload: seed %0d gives %s fragments a cycle over %0d cycles, %0d footprints in flight at the close",
               seed + run, rate, window_cycles, outstanding);
      if (lowest_quads < 0 || window_quads * lowest_cycles < lowest_quads * window_cycles) begin
        lowest_quads = window_quads;
        lowest_cycles = window_cycles;
      end
    end

    // sign-off's goal judges the lowest rate against 64, so a shortfall fails that goal and leaves
    // this run's power analysis and gate-level runs standing
    rate = rate_text(lowest_quads, lowest_cycles);
    if (4 * lowest_quads < 64 * lowest_cycles)
      $display("workload: the lowest rate, %s fragments a cycle, is below 64", rate);
    $display("FIGURE fragments_per_cycle %s", rate);
    $display("FIGURE power_from_ns %0.3f", window_start);
    $display("FIGURE power_to_ns %0.3f", window_end);
    $display("stall: longest all-port stall %0d cycles, accepted %0d, quads %0d", stall_longest, accepted_total, quads_total);
    drain(3000);
  endtask

  task automatic test_random();
    for (int t = 0; t < 8; t++)
      buffer_size[t] = 1 + random_below(63);
    grant_spread = 20;
    profile_random();
    source_on = 4'hf;
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(500);
      profile_random();
      if (phase == 1 || phase == 3)
        program_config(random_ctrl(), random_thresh());
      if (phase == 4)
        consume_pct = 5;
    end
    return_pct = 100;
    drain(6000);
    consume_pct = 90;
    round_robin_phase(96);
  endtask

  task automatic test_partial_off();
    profile_mixed();
    knob_full = 10;
    knob_boundary = 10;
    knob_walk = 20;
    program_config(32'h0000_0016, THRESH_RESET);
    source_on = 4'hf;
    wait_cycles(1500);
    drain(4000);
  endtask

  task automatic test_full();
    int swap;
    logic [15:0] mask;
    for (int t = 0; t < 8; t++)
      buffer_size[t] = 8;
    profile_light();
    knob_gap = 0;
    source_on = 4'hf;
    wait_accepting(400);
    wait_cycles(100);
    consume_on = 1'b0;
    stall_longest = 0;
    wait_cycles(2000);
    check(stall_longest >= 300, $sformatf("with credits withheld the ports stalled together for %0d cycles at most", stall_longest));
    $display("full: %0d footprints accepted while credits were withheld, longest stall %0d", accepted_total, stall_longest);
    consume_on = 1'b1;
    wait_cycles(300);
    drain(4000);

    for (int t = 0; t < 8; t++) begin
      pair_masks[t].delete();
      for (int a = 0; a < 16; a++)
        for (int b = a + 1; b < 16; b++)
          pair_masks[t].push_back(16'(1 << a) | 16'(1 << b));
      for (int i = pair_masks[t].size() - 1; i > 0; i--) begin
        swap = random_below(i + 1);
        mask = pair_masks[t][i];
        pair_masks[t][i] = pair_masks[t][swap];
        pair_masks[t][swap] = mask;
      end
    end
    for (int round = 0; round < 5; round++)
      loop_pairs_phase(40);
    for (int t = 0; t < 8; t++)
      check(pair_masks[t].size() == 0, $sformatf("tile %0d: %0d two-bit quad masks never sent", t, pair_masks[t].size()));
    empty_capacity_phase();
    for (int q = 0; q < 8; q++)
      reopen_offer_phase(q, (q + 3) % 8, 16);
  endtask

  task automatic test_config();
    logic [31:0] value;
    profile_mixed();
    source_on = 4'hf;
    wait_accepting(400);
    wait_cycles(300);

    apb_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(12'h010, 32'h0);
    apb_expect(12'hffc, 32'h0);
    apb_write(12'h7f0, 32'hffff_ffff);
    apb_expect(ADDR_CTRL, CTRL_RESET);
    apb_expect(ADDR_THRESH, THRESH_RESET);
    apb_expect(ADDR_COMMIT, 32'h0);

    // registers written without a commit must not reach the core
    apb_write(ADDR_CTRL, 32'hffff_fffa);
    apb_write(ADDR_THRESH, 32'h3800_4000);
    apb_expect(ADDR_CTRL, 32'h32);
    wait_cycles(300);
    apb_write(ADDR_COMMIT, 32'h0);
    apb_read(ADDR_COMMIT, value);
    check(value[1:0] != 0, $sformatf("COMMIT read %h right after a commit", value));
    wait_commit_idle();
    wait_cycles(300);

    // commit while the previous transfer is still in flight
    apb_write(ADDR_CTRL, 32'h05);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_write(ADDR_THRESH, 32'h0000_3a00);
    apb_write(ADDR_CTRL, 32'h23);
    apb_write(ADDR_COMMIT, 32'h1);
    wait_commit_idle();
    apb_expect(ADDR_CTRL, 32'h23);
    apb_expect(ADDR_THRESH, 32'h0000_3a00);
    wait_cycles(300);

    program_config(32'h16, 32'hbc00_7e00);
    wait_cycles(300);
    program_config(32'h31, 32'h0001_7c00);
    wait_cycles(300);
    drain(4000);
  endtask

  task automatic test_mbist(bit fault);
    string path;
    int stuck_bit;
    logic [15:0] expected;
    logic [63:0] value;
    expected = '0;
    if (fault) begin
      if (!$value$plusargs("sram_stuck_path=%s", path))
        fatal("mbist_fault needs +sram_stuck_path");
      if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit))
        fatal("mbist_fault needs +sram_stuck_bit");
      expected = stuck_list_mask(path);
      // the stuck bit reads 1, so traffic keeps that bit set in both halves to pass the queue unharmed
      force_ones[stuck_bit] = 1'b1;
      force_ones[64 + stuck_bit] = 1'b1;
    end
    profile_mixed();
    source_on = 4'hf;
    tap_resync();
    wait_accepting(400);
    wait_cycles(200);
    mbist_start();
    mbist_wait_done(expected);
    tap_data_paused(17, 6, 3, 64'h0, value);
    check(value[16:0] === {expected, 1'b1}, $sformatf("paused status scan read %h, expected %h", value[16:0], {expected, 1'b1}));
    tap_check_bypass();
    mbist_set_run(1'b0);
    wait_accepting(400);
    wait_cycles(300);
    drain(4000);
    if (fault) begin
      mbist_reset_read_phase(expected);
      return;
    end

    // scans that pause in the middle of both register paths
    tap_instruction_paused(IR_IDCODE, 2);
    tap_data_paused(32, 13, 4, 64'h0, value);
    check(value[31:0] === IDCODE_VALUE, $sformatf("paused IDCODE scan read %h", value[31:0]));
    tap_instruction_paused(IR_BYPASS, 0);
    tap_data_paused(9, 4, 1, 64'h0b5, value);
    check(value[8:0] === 9'h16a, $sformatf("paused BYPASS scan: shifted 0b5, read %h", value[8:0]));

    mbist_tms_reset_phase();
    mbist_update_edge_phase();
    mbist_offer_phase(3, 4);
  endtask

  // footprints offered from before the run level's rise until after ready has fallen
  task automatic test_mbist_edges();
    tap_resync();
    wait_ready(4'hf, 600);
    mbist_offer_phase(3, 7);
  endtask

  task automatic test_reset_alone();
    logic [31:0] value;
    logic [16:0] status;
    profile_light();
    tap_resync();
    program_config(32'h22, 32'h3800_4000);
    source_on = 4'hf;
    wait_accepting(400);
    wait_cycles(150);

    // core reset alone: the programmed set must come back before ready rises
    pulse_rst_n(0.3 * clk_period, 16);
    wait_accepting(400);
    wait_cycles(200);

    // apb reset alone, with a write in the first pclk cycle after it
    pulse_presetn(3.0);
    apb_write(ADDR_CTRL, 32'h22);
    apb_read(ADDR_CTRL, value);
    check(value === 32'h22, $sformatf("CTRL write in the first pclk cycle after presetn: read back %h", value));
    reg_ctrl = value;
    apb_expect(ADDR_THRESH, THRESH_RESET);
    apb_write(ADDR_THRESH, 32'h3800_4000);
    apb_write(ADDR_COMMIT, 32'h1);
    wait_commit_idle();
    wait_cycles(100);

    // apb reset in the access phase of a write: the write waits and lands after the reset
    @(posedge pclk);
    fork
      apb_write(ADDR_THRESH, 32'h3400_3a00);
      pulse_presetn(2.0);
    join
    apb_expect(ADDR_THRESH, 32'h3400_3a00);
    apb_expect(ADDR_CTRL, CTRL_RESET);
    program_config(32'h22, 32'h3800_4000);
    wait_cycles(200);

    // tap reset alone, with an IDCODE scan in the first tck cycle after it
    pulse_trst_n(2.0);
    tap_after_release();
    tap_read_idcode("in the first tck cycle after trst_n");
    wait_cycles(150);

    // core reset during a run: done must not appear and ready stays low until run falls
    mbist_start();
    tap_instruction(IR_MBIST_STATUS);
    tap_idle(40);
    pulse_rst_n(0.6 * clk_period, 16);
    for (int poll = 0; poll < 5; poll++) begin
      tap_idle(20);
      mbist_status(status);
      check(status === 17'h0, $sformatf("status %h after a core reset during an MBIST run", status));
    end
    mbist_set_run(1'b0);
    wait_accepting(400);
    wait_cycles(100);

    // apb reset during a run: the run completes
    mbist_start();
    tap_instruction(IR_MBIST_STATUS);
    tap_idle(30);
    pulse_presetn(7.0);
    mbist_wait_done(16'h0);

    // tap reset after a finished run that was never stopped: done is kept, no new run
    pulse_trst_n(4.0);
    tap_after_release();
    tap_read_idcode("after trst_n ended a finished run");
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status === 17'h1, $sformatf("status %h after trst_n ended a finished run", status));
    wait_accepting(600);
    program_config(32'h22, 32'h3800_4000);
    wait_cycles(200);

    // tap reset during a run: it aborts and traffic resumes
    mbist_start();
    tap_idle(30);
    pulse_trst_n(6.0);
    tap_after_release();
    tap_read_idcode("after trst_n aborted a run");
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status === 17'h0, $sformatf("status %h after trst_n aborted a run", status));
    wait_accepting(600);
    wait_cycles(200);

    // a complete run afterwards still passes; a core reset then clears done and starts nothing
    mbist_start();
    mbist_wait_done(16'h0);
    pulse_rst_n(0.4 * clk_period, 16);
    for (int poll = 0; poll < 4; poll++) begin
      tap_idle(20);
      mbist_status(status);
      check(status === 17'h0, $sformatf("status %h after a core reset that followed a finished run", status));
    end
    mbist_set_run(1'b0);
    wait_accepting(600);
    wait_cycles(150);

    trst_stopped_clock_phase();
    drain(4000);

    for (int round = 0; round < 8; round++)
      history_reset_phase(round >= 4, round % 2, round % 4);
    reset_credit_edge_phase();
  endtask

  task automatic test_reset_transfer();
    logic [31:0] ctrl;
    logic [31:0] thresh;
    profile_light();
    knob_rate4 = 5;
    source_on = 4'hf;
    wait_accepting(400);

    // core reset in each clk cycle of a transfer, counted from the commit write
    for (int offset = 0; offset < 64; offset++) begin
      ctrl = offset[0] ? 32'h22 : 32'h15;
      thresh = offset[0] ? 32'h3800_4000 : 32'h4000_3400;
      source_on = 4'hf;
      apb_write(ADDR_CTRL, ctrl);
      apb_write(ADDR_THRESH, thresh);
      apb_write(ADDR_COMMIT, 32'h1);
      #(offset * clk_period);
      rst_n = 1'b0;
      #(16.0 * clk_period);
      rst_n = 1'b1;
      wait_accepting(400);
      wait_cycles(30);
      drain(600);
    end
    wait_commit_idle();
    apb_expect(ADDR_CTRL, 32'h22);

    // apb reset in each pclk cycle of a transfer
    for (int offset = 0; offset < 8; offset++) begin
      apb_write(ADDR_CTRL, 32'h22);
      apb_write(ADDR_THRESH, 32'h3800_4000);
      apb_write(ADDR_COMMIT, 32'h1);
      source_on = 4'hf;
      #(offset * PCLK_PERIOD);
      pulse_presetn(1.0 + offset);
      wait_accepting(400);
      wait_cycles(60);
      drain(1500);
      apb_expect(ADDR_CTRL, CTRL_RESET);
    end
  endtask

  task automatic test_reset_phase();
    logic [31:0] value;
    profile_light();
    knob_gap = 0;
    tap_resync();
    program_config(32'h22, 32'h3800_4000);
    source_on = 4'hf;
    wait_accepting(400);

    // core reset in each eighth of a clk cycle with every port valid
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(40 + random_below(20));
      pulse_rst_n((phase + 0.5) * clk_period / 8.0, 16);
      wait_accepting(400);
    end
    wait_cycles(100);

    // all three resets together in mid-traffic, each at its minimum length
    fork
      pulse_presetn(2.5);
      begin
        #(3.1);
        pulse_rst_n(0.2 * clk_period, 16);
      end
      begin
        #(5.3);
        pulse_trst_n(1.0);
      end
    join
    fork
      begin
        apb_read(ADDR_CTRL, value);
        check(value === CTRL_RESET, $sformatf("CTRL after all resets: %h", value));
      end
      begin
        tap_after_release();
        tap_read_idcode("after all resets");
      end
    join
    wait_accepting(400);
    wait_cycles(200);

    // all three resets together during a run
    program_config(32'h22, 32'h3800_4000);
    mbist_start();
    tap_idle(40);
    fork
      pulse_trst_n(1.5);
      pulse_rst_n(0.7 * clk_period, 16);
      pulse_presetn(4.5);
    join
    tap_after_release();
    tap_read_idcode("after all resets during a run");
    wait_accepting(600);
    wait_cycles(200);
    drain(4000);
  endtask

  // power-on reset, longer than every minimum
  task automatic power_up();
    #61.3;
    presetn = 1'b1;
    #1.8;
    trst_n = 1'b1;
    #4.6;
    rst_n = 1'b1;
  endtask

  // the three resets fall together before the first clock edge and rise six pclk cycles later, with tck
  // low throughout. They start high so that each pin falls in simulation and the asynchronous resets act.
  task automatic power_up_tck_stopped();
    int waited;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(6.0 * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    check(tap_tdo === 1'b0, $sformatf("tdo %b after a power-up with tck stopped", tap_tdo));
    waited = 0;
    while (rast_ready !== 4'hf && waited < 5000) begin
      @(cycle_done);
      waited++;
    end
    check(rast_ready === 4'hf, $sformatf("ready %b 5000 cycles after a power-up with tck stopped", rast_ready));
    check(tap_tdo === 1'b0, $sformatf("tdo %b 5000 cycles after a power-up with tck stopped", tap_tdo));
    $display("power-up with tck stopped: ready %b after %0d cycles, tdo %b", rast_ready, waited, tap_tdo);
    tck_stopped = 1'b0;
    tap_after_release();
  endtask

  // clocks

  initial begin
    clk = 1'b0;
    #0.21;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.37;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // a stopped tck stays low and starts again on its own grid
  initial begin
    tck = 1'b0;
    #3.73;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck)
        tck = 1'b0;
      else if (!tck_stopped)
        tck = 1'b1;
    end
  end

  initial begin
    real limit;
    #0.01;
    limit = 120000.0;
    if (test_name == "workload")
      limit += 4 * 43000 * clk_period;
    #(limit);
    fatal($sformatf("watchdog: run still going at %0.0f ns", limit));
  end

  initial begin
    clk_period = 0.888;
    if ($value$plusargs("period_ns=%f", clk_period))
      if (clk_period <= 0.0)
        clk_period = 0.888;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reseed(seed);

    // reset_alone powers up with tck stopped
    tck_stopped = test_name == "reset_alone";
    rst_n = tck_stopped;
    presetn = tck_stopped;
    trst_n = tck_stopped;
    rast_valid = '0;
    rast_data = '0;
    disp_credit = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    check_failures = 0;
    halted = 1'b0;
    trace_apb = $test$plusargs("trace_apb");
    trace_accept = $test$plusargs("trace_accept");
    first_failure = "";
    source_on = '0;
    force_ones = '0;
    knob_tail = 0;
    for (int p = 0; p < 4; p++) begin
      offer_once[p] = 1'b0;
      offer_live[p] = 1'b0;
      taken_cycle[p] = -1;
      recent[p] = null;
    end
    credits_held = 1'b0;
    edge_probe = 1'b0;
    probe_release = -1;
    pair_collect = 1'b0;
    pair_on = 1'b0;
    started_total = 0;
    walk_left = 0;
    walk_column = 0;
    walk_rate = 1'b0;
    walk_origin = '0;
    walk_x = '0;
    walk_y = '0;
    walk_dzdx = 16'h3c00;
    walk_dzdy = 16'h3c00;
    consume_on = 1'b1;
    consume_pct = 80;
    return_pct = 90;
    pair_pct = 70;
    grant_spread = 8;
    for (int t = 0; t < 8; t++) begin
      buffer_size[t] = 24;
      buffer_fill[t] = 0;
      credit_held[t] = 0;
      credit_owed[t] = 0;
      grant_cycle[t] = -1;
      current[t] = null;
      position[t] = 0;
      quad_held[t] = '0;
      tile_quads[t] = 0;
    end
    for (int p = 0; p < 4; p++)
      port_taken[p] = 0;
    history = new;
    outstanding = 0;
    serial_next = 0;
    accepted_total = 0;
    quads_total = 0;
    core_reset_seen = 1'b1;
    core_was_reset = 1'b1;
    receivers_live = 1'b0;
    run_level = 1'b0;
    run_block_from = 0.0;
    stall_streak = 0;
    stall_longest = 0;
    window_on = 1'b0;
    window_cycles = 0;
    window_quads = 0;
    reg_ctrl = CTRL_RESET;
    reg_thresh = THRESH_RESET;
    epochs.delete();
    add_epoch(CTRL_RESET, THRESH_RESET, 0.0, 0.0);
    profile_mixed();

    slope_palette = '{16'h0000, 16'h3400, 16'h3800, 16'h3a00, 16'h3c00, 16'h3d00, 16'h3e00, 16'h4000,
                      16'h4200, 16'h4400, 16'hb800, 16'hbc00, 16'hc000, 16'h8000, 16'h0001, 16'h03ff};
    special_palette = '{16'h7c00, 16'hfc00, 16'h7e00, 16'h7c01, 16'hfe00, 16'h7bff, 16'hfbff, 16'h0400};
    threshold_palette = '{16'h3c00, 16'h3800, 16'h4000, 16'h0000, 16'h7c00, 16'h7e00, 16'hbc00, 16'h0001,
                          16'h3a00, 16'h4400};

    if (tck_stopped)
      power_up_tck_stopped();
    else
      power_up();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "partial_off": test_partial_off();
      "full": test_full();
      "config": test_config();
      "mbist": begin
        test_mbist(1'b0);
        test_mbist_edges();
      end
      "mbist_fault": test_mbist(1'b1);
      "mbist_edges": test_mbist_edges();
      "reset_alone": test_reset_alone();
      "reset_transfer": test_reset_transfer();
      "reset_phase": test_reset_phase();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    // nothing may be left or arrive late once the sources stop and credits flow
    source_on = '0;
    drain(4000);
    wait_cycles(64);
    check(scoreboard_idle(), "footprints left after the final drain");

    $display("%s: %0d footprints accepted, %0d quads dispatched, %0d cycles", test_name, accepted_total, quads_total, cycle);
    if (check_failures > 0) begin
      $display("BENCH FAIL %s: %0d checks failed, first: %s", test_name, check_failures, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
