// FP8 dot-product array of the slice.
// Each cycle ARRAY_WIDTH FP8 pairs are multiplied, each product is placed at its
// exact position in a 57-bit fixed-point word (units 2^-25), and the words are
// reduced by a carry-save tree into a carry-save accumulator that restarts on
// the first group of a dot product. After the last group a two-stage adder
// resolves the sum, which is held with its NaN and infinity flags until the
// next result. The first operand is E4M3 (q) or E5M2 (dO), the second E4M3.
module score_array
  import attn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_gradient,
  input  logic [GROUP_BITS-1:0]         in_query,
  input  logic [GROUP_BITS-1:0]         in_key,
  input  logic [GROUP_BITS-1:0]         in_value,
  output logic                          out_valid,
  output logic                          out_gradient,
  output logic signed [SCORE_WIDTH-1:0] out_score,
  output logic                          out_nan,
  output logic                          out_positive_infinite,
  output logic                          out_negative_infinite
);

  localparam int LANES = ARRAY_WIDTH;
  localparam int WIDTH = SCORE_WIDTH;
  localparam int LOW_WIDTH = 29;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;
  localparam int FILLS = (WIDTH - 17) / 8 + 1;

  // tree levels per stage; the accumulator joins the last stage as two more rows
  localparam int ALIGN_LEVELS = 2;
  localparam int ALIGN_ROWS = tree_rows(LANES, ALIGN_LEVELS);
  localparam int MIDDLE_LEVELS = SCORE_TREE_STAGES > 1 ? 3 : 0;
  localparam int MIDDLE_ROWS = tree_rows(ALIGN_ROWS, MIDDLE_LEVELS);
  localparam int FINAL_ROWS = MIDDLE_ROWS + 2;

  // decode and multiply
  logic [7:0] product [LANES];
  logic       negative [LANES];
  logic [5:0] shift [LANES];
  logic       lane_nan [LANES];
  logic       lane_positive [LANES];
  logic       lane_negative [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    logic       a_sign;
    logic [3:0] a_mantissa;
    logic [4:0] a_exponent;
    logic       a_nan;
    logic       a_infinite;
    logic       b_sign;
    logic [3:0] b_mantissa;
    logic       b_nan;
    // the second operand is E4M3, which has four exponent bits and no infinity
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] b_exponent;
    logic       b_infinite;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0] b_code;

    assign b_code = in_gradient ? in_value[8*lane +: 8] : in_key[8*lane +: 8];

    fp8_decode u_first (
      .code     (in_query[8*lane +: 8]),
      .wide     (in_gradient),
      .sign     (a_sign),
      .mantissa (a_mantissa),
      .exponent (a_exponent),
      .nan      (a_nan),
      .infinite (a_infinite)
    );

    fp8_decode u_second (
      .code     (b_code),
      .wide     (1'b0),
      .sign     (b_sign),
      .mantissa (b_mantissa),
      .exponent (b_exponent),
      .nan      (b_nan),
      .infinite (b_infinite)
    );

    // E4M3 by E4M3 sits at 2^(Ea+Eb+5), E5M2 by E4M3 at 2^(Ea+Eb-2)
    assign product[lane] = a_mantissa * b_mantissa;
    assign negative[lane] = a_sign ^ b_sign;
    assign shift[lane] = {1'b0, a_exponent} + {2'b00, b_exponent[3:0]} + (in_gradient ? 6'd62 : 6'd5);
    assign lane_nan[lane] = a_nan | b_nan | (a_infinite & ~|b_mantissa);
    assign lane_positive[lane] = a_infinite & |b_mantissa & ~negative[lane];
    assign lane_negative[lane] = a_infinite & |b_mantissa & negative[lane];
  end

  logic group_nan;
  logic group_positive;
  logic group_negative;

  always_comb begin
    group_nan = 1'b0;
    group_positive = 1'b0;
    group_negative = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_nan = group_nan | lane_nan[lane];
      group_positive = group_positive | lane_positive[lane];
      group_negative = group_negative | lane_negative[lane];
    end
  end

  logic [7:0] product_q [LANES];
  logic       negative_q [LANES];
  logic [5:0] shift_q [LANES];
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic       product_gradient;
  logic [2:0] product_flags;

  always_ff @(posedge clk) begin
    product_q <= product;
    negative_q <= negative;
    shift_q <= shift;
    product_flags <= {group_nan, group_positive, group_negative};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= in_first;
    product_last <= in_last;
    product_gradient <= in_gradient;
  end

  // sign, alignment and first tree levels
  logic [WIDTH-1:0] term [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    logic signed [8:0]  signed_product;
    logic signed [15:0] fine;
    logic [2:0]         coarse;
    logic [7:0]         at;
    logic [FILLS-1:0]   at_or_below;

    assign signed_product = negative_q[lane] ? -$signed({1'b0, product_q[lane]}) : $signed({1'b0, product_q[lane]});
    assign fine = 16'(signed_product) <<< shift_q[lane][2:0];
    assign coarse = shift_q[lane][5:3];

    for (genvar position = 0; position < 8; position++) begin : g_at
      assign at[position] = coarse == 3'(position);
    end

    for (genvar position = 0; position < FILLS; position++) begin : g_at_or_below
      assign at_or_below[position] = coarse <= 3'(position);
    end

    // The 16-bit word lands on a byte boundary, so each result bit has at most
    // two candidates and the sign fills everything above the word.
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int UPPER = bit_index / 8;
      localparam int LOWER = UPPER - 1;
      localparam int FILL = (bit_index - 16) / 8;
      logic from_upper;
      logic from_lower;
      logic from_fill;

      assign from_upper = at[UPPER] & fine[bit_index % 8];
      if (LOWER >= 0) begin : g_lower
        assign from_lower = at[LOWER] & fine[bit_index % 8 + 8];
      end else begin : g_no_lower
        assign from_lower = 1'b0;
      end
      if (bit_index >= 16) begin : g_fill
        assign from_fill = at_or_below[FILL] & fine[15];
      end else begin : g_no_fill
        assign from_fill = 1'b0;
      end
      assign term[lane][bit_index] = from_upper | from_lower | from_fill;
    end
  end

  logic [WIDTH-1:0] aligned [ALIGN_ROWS];

  carry_save_tree #(
    .OPERANDS (LANES),
    .WIDTH    (WIDTH),
    .LEVELS   (ALIGN_LEVELS)
  ) u_align_tree (
    .operands (term),
    .results  (aligned)
  );

  logic [WIDTH-1:0] aligned_q [ALIGN_ROWS];
  logic             aligned_valid;
  logic             aligned_first;
  logic             aligned_last;
  logic             aligned_gradient;
  logic [2:0]       aligned_flags;

  // low bits that the tree always leaves zero are not registered
  for (genvar row = 0; row < ALIGN_ROWS; row++) begin : g_aligned
    localparam int ZEROS = tree_low_zeros(LANES, ALIGN_LEVELS, row, '0);

    if (ZEROS > 0) begin : g_trimmed
      logic [WIDTH-1:ZEROS] kept;

      always_ff @(posedge clk) begin
        kept <= aligned[row][WIDTH-1:ZEROS];
      end

      assign aligned_q[row] = {kept, ZEROS'(0)};
    end else begin : g_full
      always_ff @(posedge clk) begin
        aligned_q[row] <= aligned[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned_first <= product_first;
    aligned_last <= product_last;
    aligned_gradient <= product_gradient;
    aligned_flags <= product_flags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= product_valid;
    end
  end

  // middle tree levels, used at the widest array only
  logic [WIDTH-1:0] middle_q [MIDDLE_ROWS];
  logic             middle_valid;
  logic             middle_first;
  logic             middle_last;
  logic             middle_gradient;
  logic [2:0]       middle_flags;

  if (MIDDLE_LEVELS > 0) begin : g_middle
    logic [WIDTH-1:0] middle [MIDDLE_ROWS];

    carry_save_tree #(
      .OPERANDS (ALIGN_ROWS),
      .WIDTH    (WIDTH),
      .LEVELS   (MIDDLE_LEVELS)
    ) u_middle_tree (
      .operands (aligned_q),
      .results  (middle)
    );

    // the rows continue the same tree, so their zero bits follow from the lanes
    for (genvar row = 0; row < MIDDLE_ROWS; row++) begin : g_row
      localparam int ZEROS = tree_low_zeros(LANES, ALIGN_LEVELS + MIDDLE_LEVELS, row, '0);

      if (ZEROS > 0) begin : g_trimmed
        logic [WIDTH-1:ZEROS] kept;

        always_ff @(posedge clk) begin
          kept <= middle[row][WIDTH-1:ZEROS];
        end

        assign middle_q[row] = {kept, ZEROS'(0)};
      end else begin : g_full
        always_ff @(posedge clk) begin
          middle_q[row] <= middle[row];
        end
      end
    end

    always_ff @(posedge clk) begin
      middle_first <= aligned_first;
      middle_last <= aligned_last;
      middle_gradient <= aligned_gradient;
      middle_flags <= aligned_flags;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        middle_valid <= 1'b0;
      end else begin
        middle_valid <= aligned_valid;
      end
    end
  end else begin : g_no_middle
    assign middle_q = aligned_q;
    assign middle_valid = aligned_valid;
    assign middle_first = aligned_first;
    assign middle_last = aligned_last;
    assign middle_gradient = aligned_gradient;
    assign middle_flags = aligned_flags;
  end

  // last tree levels and the carry-save accumulator
  // Zero bits of the accumulator's carry row. The row feeds back into the
  // levels that make it, so the count is repeated until it settles.
  function automatic int carry_zeros();
    logic [6*TREE_ROWS_MAX-1:0] zeros_in;
    int zeros;
    zeros = 1;
    for (int pass = 0; pass < 8; pass++) begin
      zeros_in = '0;
      for (int row = 0; row < MIDDLE_ROWS; row++) begin
        zeros_in[6*row +: 6] = 6'(tree_low_zeros(LANES, ALIGN_LEVELS + MIDDLE_LEVELS, row, '0));
      end
      zeros_in[6*(MIDDLE_ROWS+1) +: 6] = 6'(zeros);
      zeros = tree_low_zeros(FINAL_ROWS, tree_levels(FINAL_ROWS), 1, zeros_in);
    end
    return zeros;
  endfunction

  localparam int CARRY_ZEROS = carry_zeros();

  logic [WIDTH-1:0]           accumulator_sum;
  logic [WIDTH-1:CARRY_ZEROS] accumulator_kept;
  logic [WIDTH-1:0]           accumulator_carry;
  logic [2:0]       accumulator_flags;
  logic [WIDTH-1:0] final_rows [FINAL_ROWS];
  logic [WIDTH-1:0] reduced [2];

  for (genvar row = 0; row < MIDDLE_ROWS; row++) begin : g_final_rows
    assign final_rows[row] = middle_q[row];
  end
  assign accumulator_carry = {accumulator_kept, CARRY_ZEROS'(0)};
  assign final_rows[MIDDLE_ROWS] = middle_first ? '0 : accumulator_sum;
  assign final_rows[MIDDLE_ROWS+1] = middle_first ? '0 : accumulator_carry;

  carry_save_tree #(
    .OPERANDS (FINAL_ROWS),
    .WIDTH    (WIDTH)
  ) u_final_tree (
    .operands (final_rows),
    .results  (reduced)
  );

  logic accumulator_done;
  logic accumulator_gradient;

  always_ff @(posedge clk) begin
    accumulator_sum <= reduced[0];
    accumulator_kept <= reduced[1][WIDTH-1:CARRY_ZEROS];
    accumulator_flags <= middle_flags | (middle_first ? 3'b000 : accumulator_flags);
    accumulator_gradient <= middle_gradient;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_done <= 1'b0;
    end else begin
      accumulator_done <= middle_valid & middle_last;
    end
  end

  // carry-propagate adder, low half
  logic [LOW_WIDTH:0]    low_sum;
  logic [LOW_WIDTH-1:0]  low_q;
  logic                  low_carry_q;
  logic [HIGH_WIDTH-1:0] high_sum_q;
  logic [HIGH_WIDTH-1:0] high_carry_q;
  logic [2:0]            resolve_flags;
  logic                  resolve_gradient;
  logic                  resolve_valid;

  assign low_sum = {1'b0, accumulator_sum[LOW_WIDTH-1:0]} + {1'b0, accumulator_carry[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    low_q <= low_sum[LOW_WIDTH-1:0];
    low_carry_q <= low_sum[LOW_WIDTH];
    high_sum_q <= accumulator_sum[WIDTH-1:LOW_WIDTH];
    high_carry_q <= accumulator_carry[WIDTH-1:LOW_WIDTH];
    resolve_flags <= accumulator_flags;
    resolve_gradient <= accumulator_gradient;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= accumulator_done;
    end
  end

  // high half and result register
  logic [HIGH_WIDTH-1:0] high;
  logic                  any_nan;

  assign high = high_sum_q + high_carry_q + HIGH_WIDTH'(low_carry_q);
  assign any_nan = resolve_flags[2] | (resolve_flags[1] & resolve_flags[0]);

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      out_score <= {high, low_q};
      out_nan <= any_nan;
      out_positive_infinite <= resolve_flags[1] & ~any_nan;
      out_negative_infinite <= resolve_flags[0] & ~any_nan;
      out_gradient <= resolve_gradient;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= resolve_valid;
    end
  end

endmodule
