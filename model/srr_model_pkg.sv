package srr_model_pkg;

  typedef logic [127:0] footprint_t;
  typedef logic [127:0] quad_t;

  // footprint fields
  function automatic logic [63:0] get_cov(footprint_t fp);
    return fp[120] ? fp[63:0] : {48'd0, fp[15:0]};
  endfunction

  function automatic logic [15:0] get_dzdx(footprint_t fp);
    return fp[79:64];
  endfunction

  function automatic logic [15:0] get_dzdy(footprint_t fp);
    return fp[95:80];
  endfunction

  function automatic logic [11:0] get_x(footprint_t fp);
    return fp[107:96];
  endfunction

  function automatic logic [11:0] get_y(footprint_t fp);
    return fp[119:108];
  endfunction

  function automatic logic get_rate(footprint_t fp);
    return fp[120];
  endfunction

  function automatic logic [3:0] get_boundary(footprint_t fp);
    return fp[124:121];
  endfunction

  function automatic logic get_disc(footprint_t fp);
    return fp[125];
  endfunction

  function automatic logic [1:0] get_reserved(footprint_t fp);
    return fp[127:126];
  endfunction

  function automatic footprint_t make_footprint(logic [63:0] cov, logic [15:0] dzdx, logic [15:0] dzdy,
                                                logic [11:0] x, logic [11:0] y, logic rate,
                                                logic [3:0] boundary, logic disc, logic [1:0] reserved);
    return {reserved, disc, boundary, rate, y, x, dzdy, dzdx, cov};
  endfunction

  // quad record fields
  function automatic logic [63:0] quad_lanecov(quad_t quad);
    return quad[63:0];
  endfunction

  function automatic logic [12:0] quad_qx(quad_t quad);
    return quad[108:96];
  endfunction

  function automatic logic [12:0] quad_qy(quad_t quad);
    return quad[121:109];
  endfunction

  function automatic logic [1:0] quad_rate(quad_t quad);
    return quad[123:122];
  endfunction

  function automatic logic quad_last(quad_t quad);
    return quad[124];
  endfunction

  // steering
  function automatic logic [2:0] steer_queue(footprint_t fp, logic [1:0] square_size);
    int shift;
    int column;
    int row;
    shift = (square_size == 2'd0) ? 1 : (square_size == 2'd1) ? 2 : 3;
    column = int'(get_x(fp)) >> shift;
    row = int'(get_y(fp)) >> shift;
    return 3'((column + 3 * row) % 8);
  endfunction

  // fp16 as a signed count of 2^-24
  function automatic longint fp16_fixed(logic [15:0] value);
    longint magnitude;
    if (value[14:10] == 5'd0) begin
      magnitude = longint'(value[9:0]);
    end else begin
      magnitude = longint'({1'b1, value[9:0]}) <<< (int'(value[14:10]) - 1);
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic logic fp16_special(logic [15:0] value);
    return value[14:10] == 5'h1f;
  endfunction

  function automatic logic fp16_pair_fires(logic [15:0] a, logic [15:0] b, logic [15:0] thr);
    longint difference;
    if (fp16_special(a) || fp16_special(b)) begin
      return 1'b1;
    end
    if (fp16_special(thr)) begin
      return 1'b0;
    end
    difference = fp16_fixed(a) - fp16_fixed(b);
    if (difference < 0) begin
      difference = -difference;
    end
    return difference > fp16_fixed({1'b0, thr[14:0]});
  endfunction

  function automatic logic neighbour_fires(footprint_t fp, footprint_t neighbour,
                                           logic [15:0] thr_x, logic [15:0] thr_y);
    return fp16_pair_fires(get_dzdx(fp), get_dzdx(neighbour), thr_x)
        || fp16_pair_fires(get_dzdy(fp), get_dzdy(neighbour), thr_y);
  endfunction

  class neighbour_history;
    localparam int DEPTH = 16;

    // newest first
    footprint_t entries[$];

    function new();
      clear();
    endfunction

    function void clear();
      entries.delete();
    endfunction

    function logic disc(footprint_t fp, logic [15:0] thr_x, logic [15:0] thr_y);
      logic [11:0] step;
      logic [11:0] left_x;
      logic [11:0] upper_y;
      logic left_found;
      logic upper_found;
      logic fires;
      step = get_rate(fp) ? 12'd2 : 12'd1;
      left_x = get_x(fp) - step;
      upper_y = get_y(fp) - step;
      left_found = 1'b0;
      upper_found = 1'b0;
      fires = 1'b0;
      foreach (entries[i]) begin
        if (get_rate(entries[i]) == get_rate(fp)) begin
          if (!left_found && get_x(entries[i]) == left_x && get_y(entries[i]) == get_y(fp)) begin
            left_found = 1'b1;
            fires |= neighbour_fires(fp, entries[i], thr_x, thr_y);
          end
          if (!upper_found && get_x(entries[i]) == get_x(fp) && get_y(entries[i]) == upper_y) begin
            upper_found = 1'b1;
            fires |= neighbour_fires(fp, entries[i], thr_x, thr_y);
          end
        end
      end
      return fires;
    endfunction

    function void push(footprint_t fp);
      entries.push_front(fp);
      if (entries.size() > DEPTH) begin
        void'(entries.pop_back());
      end
    endfunction
  endclass

  // tests
  function automatic logic [15:0] quad_bits(footprint_t fp);
    logic [63:0] cov;
    logic [15:0] bits;
    cov = get_cov(fp);
    for (int q = 0; q < 16; q++) begin
      bits[q] = |cov[4*q +: 4];
    end
    return bits;
  endfunction

  // k-th quad of coarse pixel c at 4x4 rate
  function automatic int coarse_quad(int c, int k);
    return 8 * (c / 2) + 2 * (c % 2) + 4 * (k / 2) + (k % 2);
  endfunction

  function automatic logic [15:0] coarse_bits(footprint_t fp, int c);
    logic [63:0] cov;
    logic [15:0] bits;
    cov = get_cov(fp);
    bits = '0;
    if (get_rate(fp)) begin
      for (int k = 0; k < 4; k++) begin
        bits[4*k +: 4] = cov[4*coarse_quad(c, k) +: 4];
      end
    end else begin
      bits[3:0] = cov[4*c +: 4];
    end
    return bits;
  endfunction

  function automatic logic partial_fires(footprint_t fp);
    int count;
    int full;
    full = get_rate(fp) ? 16 : 4;
    for (int c = 0; c < 4; c++) begin
      count = $countones(coarse_bits(fp, c));
      if (count > 0 && count < full) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic footprint_fails(footprint_t fp, logic [2:0] test_enable);
    return (test_enable[0] && partial_fires(fp))
        || (test_enable[1] && get_disc(fp))
        || (test_enable[2] && |get_boundary(fp));
  endfunction

  // quads
  function automatic quad_t make_quad(footprint_t fp, logic [63:0] lanecov, logic [12:0] qx, logic [12:0] qy,
                                      logic [1:0] rate);
    return {get_reserved(fp), get_disc(fp), 1'b0, rate, qy, qx, get_dzdy(fp), get_dzdx(fp), lanecov};
  endfunction

  function automatic void footprint_quads(footprint_t fp, logic [2:0] test_enable, ref quad_t quads[$]);
    logic [63:0] cov;
    logic [63:0] lanecov;
    logic [12:0] base_x;
    logic [12:0] base_y;
    int side;

    cov = get_cov(fp);
    if (cov == '0) begin
      return;
    end
    base_x = {get_x(fp), 1'b0};
    base_y = {get_y(fp), 1'b0};

    if (footprint_fails(fp, test_enable)) begin
      side = get_rate(fp) ? 4 : 2;
      for (int q = 0; q < side * side; q++) begin
        if (|cov[4*q +: 4]) begin
          lanecov = '0;
          for (int l = 0; l < 4; l++) begin
            lanecov[16*l] = cov[4*q + l];
          end
          quads.push_back(make_quad(fp, lanecov, base_x + 13'(q % side), base_y + 13'(q / side), 2'd0));
        end
      end
    end else if (get_rate(fp)) begin
      for (int l = 0; l < 4; l++) begin
        lanecov[16*l +: 16] = coarse_bits(fp, l);
      end
      quads.push_back(make_quad(fp, lanecov, base_x, base_y, 2'd2));
    end else begin
      lanecov = '0;
      for (int l = 0; l < 4; l++) begin
        lanecov[16*l +: 4] = cov[4*l +: 4];
      end
      quads.push_back(make_quad(fp, lanecov, base_x, base_y, 2'd1));
    end

    quads[quads.size() - 1][124] = 1'b1;
  endfunction

  function automatic int quad_count(footprint_t fp, logic [2:0] test_enable);
    if (get_cov(fp) == '0) begin
      return 0;
    end
    if (footprint_fails(fp, test_enable)) begin
      return $countones(quad_bits(fp));
    end
    return 1;
  endfunction

endpackage
