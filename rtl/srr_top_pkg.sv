package srr_top_pkg;

  localparam int PORTS = 4;
  localparam int QUEUES = 8;
  localparam int SKID_DEPTH = 4;
  localparam int HISTORY_DEPTH = 16;
  localparam int QUEUE_DEPTH = 128;
  localparam int FIXED_WIDTH = 41;

  // footprint field positions
  localparam int DZDX_LSB = 64;
  localparam int DZDY_LSB = 80;
  localparam int X_LSB = 96;
  localparam int Y_LSB = 108;
  localparam int RATE_BIT = 120;
  localparam int DISC_BIT = 125;

  // configuration set carried across the crossing
  typedef struct packed {
    logic [15:0] thr_y;
    logic [15:0] thr_x;
    logic [1:0]  square_size;
    logic [2:0]  test_enable;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    thr_y: 16'h3c00,
    thr_x: 16'h3c00,
    square_size: 2'd1,
    test_enable: 3'b111
  };

  // the same set as the core uses it, thresholds already in fixed point
  typedef struct packed {
    logic                   thr_y_special;
    logic [FIXED_WIDTH-2:0] thr_y_magnitude;
    logic                   thr_x_special;
    logic [FIXED_WIDTH-2:0] thr_x_magnitude;
    logic [1:0]             square_size;
    logic [2:0]             test_enable;
  } core_config_t;

  // fp16 magnitude as a count of 2^-24; the shift by the raw exponent avoids a decrement on the path
  function automatic logic [FIXED_WIDTH-2:0] fp16_magnitude(logic [14:0] value);
    logic [10:0] significand;
    logic [FIXED_WIDTH:0] shifted;
    significand = {value[14:10] != 5'd0, value[9:0]};
    shifted = (FIXED_WIDTH+1)'(significand) << value[14:10];
    return (value[14:10] == 5'd0) ? (FIXED_WIDTH-1)'(value[9:0]) : shifted[FIXED_WIDTH-1:1];
  endfunction

  // infinity or nan
  function automatic logic fp16_special(logic [15:0] value);
    return &value[14:10];
  endfunction

  // fp16 slope with its significand already shifted by the two low exponent bits
  typedef struct packed {
    logic        sign;
    logic        special;
    logic        subnormal;
    logic [2:0]  exponent_high;
    logic [13:0] partial;
  } slope_t;

  function automatic slope_t slope_split(logic [15:0] value);
    slope_t slope;
    slope.sign = value[15];
    slope.special = fp16_special(value);
    slope.subnormal = value[14:10] == 5'd0;
    slope.exponent_high = value[14:12];
    slope.partial = 14'({value[14:10] != 5'd0, value[9:0]}) << value[11:10];
    return slope;
  endfunction

  function automatic logic [FIXED_WIDTH-2:0] slope_magnitude(slope_t slope);
    logic [FIXED_WIDTH:0] shifted;
    shifted = (FIXED_WIDTH+1)'(slope.partial) << {slope.exponent_high, 2'b00};
    return slope.subnormal ? (FIXED_WIDTH-1)'(slope.partial[9:0]) : shifted[FIXED_WIDTH-1:1];
  endfunction

  function automatic core_config_t core_config(config_t value);
    core_config_t result;
    result.thr_y_special = fp16_special(value.thr_y);
    result.thr_y_magnitude = fp16_magnitude(value.thr_y[14:0]);
    result.thr_x_special = fp16_special(value.thr_x);
    result.thr_x_magnitude = fp16_magnitude(value.thr_x[14:0]);
    result.square_size = value.square_size;
    result.test_enable = value.test_enable;
    return result;
  endfunction

endpackage
