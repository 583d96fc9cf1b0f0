// Craiova-ATTN sizes, formats and codes shared by both levels
package attn_pkg;

  // array size
  parameter int ARRAY_WIDTH = 8;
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

  // slice pipeline, in cycles from the slot strobe at the slice's input register
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);
  localparam int READ_LATENCY = 2;
  localparam int QUERY_DELAY = READ_LATENCY + 1;
  localparam int SCORE_TREE_STAGES = ARRAY_WIDTH > 16 ? 2 : 1;
  localparam int SCORE_LATENCY = 4 + SCORE_TREE_STAGES;
  localparam int SIGMOID_LATENCY = 6;
  localparam int GAIN_LATENCY = 3;
  localparam int P_READY = GROUPS - 1 + QUERY_DELAY + SCORE_LATENCY + SIGMOID_LATENCY;
  localparam int DP_READY = P_READY - SIGMOID_LATENCY + GROUPS;
  localparam int GRAD_START = P_READY + GAIN_LATENCY > DP_READY + 1 ? P_READY + GAIN_LATENCY : DP_READY + 1;
  localparam int DP_HOLD_DEPTH = (GRAD_START - DP_READY - 1) / (2 * GROUPS) + 1;

  // rows left after some levels of 3:2 carry-save adders
  function automatic int tree_rows(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  // levels of 3:2 adders that take some rows down to two
  function automatic int tree_levels(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Low bits that are always zero in a row left by some levels of 3:2 adders.
  // Field r of zeros_in (six bits each) gives the zero bits of input row r. A
  // sum row keeps the fewest of its inputs, and a carry row starts one bit
  // above the second fewest.
  localparam int TREE_ROWS_MAX = 64;

  function automatic int tree_low_zeros(int rows, int levels, int row, logic [6*TREE_ROWS_MAX-1:0] zeros_in);
    int zeros [TREE_ROWS_MAX];
    int next [TREE_ROWS_MAX];
    int count;
    int triples;
    int a;
    int b;
    int c;
    for (int r = 0; r < TREE_ROWS_MAX; r++) begin
      zeros[r] = int'(zeros_in[6*r +: 6]);
      next[r] = 0;
    end
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        triples = count / 3;
        for (int t = 0; t < triples; t++) begin
          a = zeros[3*t];
          b = zeros[3*t+1];
          c = zeros[3*t+2];
          next[2*t] = a < b ? (a < c ? a : c) : (b < c ? b : c);
          next[2*t+1] = (a > b ? (b > c ? b : (a < c ? a : c)) : (a > c ? a : (b < c ? b : c))) + 1;
        end
        for (int r = 3 * triples; r < count; r++) begin
          next[2*triples+r-3*triples] = zeros[r];
        end
        count = 2 * triples + count % 3;
        for (int r = 0; r < TREE_ROWS_MAX; r++) begin
          zeros[r] = next[r];
        end
      end
    end
    for (int r = 0; r < TREE_ROWS_MAX; r++) begin
      if (r == row) begin
        count = zeros[r];
      end
    end
    return count;
  endfunction

  // zero bits of partial-product rows that step up by a fixed shift from row first on
  function automatic logic [6*TREE_ROWS_MAX-1:0] shifted_rows(int first, int step);
    logic [6*TREE_ROWS_MAX-1:0] zeros_in;
    zeros_in = '0;
    for (int r = first; r < TREE_ROWS_MAX; r++) begin
      zeros_in[6*r +: 6] = (r - first) * step > 63 ? 6'd63 : 6'((r - first) * step);
    end
    return zeros_in;
  endfunction

endpackage
