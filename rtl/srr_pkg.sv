package srr_pkg;

  localparam int FOOTPRINT_WIDTH = 128;
  localparam int QUAD_WIDTH = 128;
  localparam int IN_DEPTH = 8;
  localparam int QUADS = 16;

  // quad record rate codes
  localparam logic [1:0] RATE_1X1 = 2'd0;
  localparam logic [1:0] RATE_2X2 = 2'd1;
  localparam logic [1:0] RATE_4X4 = 2'd2;

  // footprint, rate 0 = 2x2 and 1 = 4x4
  typedef struct packed {
    logic [1:0]  reserved;
    logic        disc;
    logic [3:0]  boundary;
    logic        rate;
    logic [11:0] y;
    logic [11:0] x;
    logic [15:0] dzdy;
    logic [15:0] dzdx;
    logic [63:0] cov;
  } footprint_fields_t;

  // quad record on a dispatch lane
  typedef struct packed {
    logic [1:0]  reserved;
    logic        disc;
    logic        last;
    logic [1:0]  rate;
    logic [12:0] qy;
    logic [12:0] qx;
    logic [15:0] dzdy;
    logic [15:0] dzdx;
    logic [63:0] lanecov;
  } quad_fields_t;

  // tile internal: footprint fields kept after the tests
  typedef struct packed {
    logic [1:0]  reserved;
    logic        disc;
    logic        rate;
    logic [11:0] y;
    logic [11:0] x;
    logic [15:0] dzdy;
    logic [15:0] dzdx;
    logic [63:0] cov;
  } tile_payload_t;

  // tile internal: recirculation entry, count = number of set mask bits
  typedef struct packed {
    logic          split;
    logic [4:0]    count;
    logic [15:0]   mask;
    tile_payload_t payload;
  } tile_entry_t;

  // tile internal: one picked quad
  typedef struct packed {
    logic          last;
    logic          split;
    logic [3:0]    quad;
    tile_payload_t payload;
  } tile_pick_t;

endpackage
