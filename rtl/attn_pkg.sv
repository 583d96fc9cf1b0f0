// Craiova-ATTN sizes, formats and codes shared by both levels
package attn_pkg;

  // array size
  parameter int ARRAY_WIDTH = 16;
  localparam int ELEMENTS = 64;
  localparam int GROUPS = ELEMENTS / ARRAY_WIDTH;
  localparam int GROUP_BITS = ARRAY_WIDTH * 8;

  // sequence limits
  localparam int KEYS_MAX = 1024;
  localparam int ROWS_MAX = 128;
  localparam int SLICES = 4;
  localparam int SLOTS_MAX = KEYS_MAX / SLICES;
  localparam int HEADS = 16;

  // fixed-point widths
  localparam int SCORE_WIDTH = 57;
  localparam int X_WIDTH = 17;
  localparam int P_WIDTH = 17;
  localparam int SUM_WIDTH = 34;
  localparam int TOTAL_WIDTH = 36;
  localparam int BIAS_WIDTH = 16;
  localparam int SCALE_WIDTH = 5;

  // load stream kinds
  localparam logic [2:0] KIND_KEY = 3'd0;
  localparam logic [2:0] KIND_VALUE = 3'd1;
  localparam logic [2:0] KIND_QUERY = 3'd2;
  localparam logic [2:0] KIND_GRADIENT = 3'd3;
  localparam logic [2:0] KIND_PASS = 3'd4;

  // link tag
  localparam int TAG_WIDTH = 16;

  // register ring packet
  localparam int RING_WIDTH = 48;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;

  // BIST
  localparam int MACROS = 36;
  localparam int SLICE_MACROS = 8;

endpackage
