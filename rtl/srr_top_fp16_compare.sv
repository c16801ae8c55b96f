module srr_top_fp16_compare
  import srr_top_pkg::*;
(
  input  slope_t                 current,
  input  slope_t                 left,
  input  slope_t                 up,
  input  logic [FIXED_WIDTH-2:0] threshold,
  input  logic                   threshold_special,
  output logic                   left_fires,
  output logic                   up_fires
);

  localparam int SUM_WIDTH = FIXED_WIDTH + 2;

  logic [FIXED_WIDTH-2:0] current_magnitude;
  logic [FIXED_WIDTH-2:0] left_magnitude;
  logic [FIXED_WIDTH-2:0] up_magnitude;

  // a - b - t - 1 and b - a - t - 1, with each negation folded into an inversion and a carry in
  function automatic logic outside(logic [FIXED_WIDTH-2:0] a_magnitude, logic a_sign,
                                   logic [FIXED_WIDTH-2:0] b_magnitude, logic b_sign,
                                   logic [FIXED_WIDTH-2:0] limit);
    logic [SUM_WIDTH-1:0] above;
    logic [SUM_WIDTH-1:0] below;
    above = ({SUM_WIDTH{a_sign}} ^ SUM_WIDTH'(a_magnitude))
            + ({SUM_WIDTH{!b_sign}} ^ SUM_WIDTH'(b_magnitude))
            + ~SUM_WIDTH'(limit)
            + SUM_WIDTH'(a_sign)
            + SUM_WIDTH'(!b_sign);
    below = ({SUM_WIDTH{b_sign}} ^ SUM_WIDTH'(b_magnitude))
            + ({SUM_WIDTH{!a_sign}} ^ SUM_WIDTH'(a_magnitude))
            + ~SUM_WIDTH'(limit)
            + SUM_WIDTH'(b_sign)
            + SUM_WIDTH'(!a_sign);
    return !above[SUM_WIDTH-1] || !below[SUM_WIDTH-1];
  endfunction

  assign current_magnitude = slope_magnitude(current);
  assign left_magnitude = slope_magnitude(left);
  assign up_magnitude = slope_magnitude(up);

  assign left_fires = current.special || left.special
                      || (!threshold_special
                          && outside(current_magnitude, current.sign, left_magnitude, left.sign, threshold));
  assign up_fires = current.special || up.special
                    || (!threshold_special
                        && outside(current_magnitude, current.sign, up_magnitude, up.sign, threshold));

endmodule
