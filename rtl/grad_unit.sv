// Score gradient dS = dP * p * (1 - p) in BF16.
// The gain g = P * (2^16 - P) follows p in a free pipeline, and |dP| is held
// from the score array until the slot's start strobe. The exact product |dP| * g
// is formed over 2*GROUPS cycles, a few multiplier bits a cycle, with the
// accumulator in carry-save form and its low bits resolved as they are shifted
// out. The product is then resolved, normalized and rounded once to nearest
// even, and the NaN, infinity and empty-slot rules pick the final code.
module grad_unit
  import attn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_mode,
  input  logic                          score_valid,
  input  logic                          score_gradient,
  input  logic signed [SCORE_WIDTH-1:0] score,
  input  logic                          score_nan,
  input  logic                          score_positive_infinite,
  input  logic                          score_negative_infinite,
  input  logic [P_WIDTH-1:0]            p,
  input  logic                          p_nan,
  input  logic                          start,
  input  logic                          start_key_valid,
  output logic                          out_valid,
  output logic [15:0]                   out_data
);

  localparam logic [P_WIDTH-1:0] ONE = P_WIDTH'(1) << 16;
  localparam int GAIN_WIDTH = 31;
  localparam int MAGNITUDE_WIDTH = SCORE_WIDTH - 1;
  localparam int ITERATIONS = 2 * GROUPS;
  localparam int DIGIT_BITS = 32 / ITERATIONS;
  localparam int LOW_WIDTH = ITERATIONS * DIGIT_BITS;
  localparam int ACCUMULATOR_WIDTH = MAGNITUDE_WIDTH;
  localparam int STEP_WIDTH = ACCUMULATOR_WIDTH + DIGIT_BITS;
  localparam int PRODUCT_WIDTH = MAGNITUDE_WIDTH + GAIN_WIDTH;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;
  localparam int HIGH_LOW = HIGH_WIDTH / 2;
  localparam int HIGH_UPPER = HIGH_WIDTH - HIGH_LOW;
  localparam int COUNT_BITS = $clog2(PRODUCT_WIDTH + 1);
  localparam int HOLD_WIDTH = MAGNITUDE_WIDTH + 3;

  // gain: 2^16 - P and three times it
  // P is below 2^16 and 2^16 - P at most 2^16, so P's top bit never adds to g.
  localparam int Q3_WIDTH = P_WIDTH + 1;
  localparam logic [Q3_WIDTH-1:0] THREE = Q3_WIDTH'(3) << 16;

  logic [15:0]          gain_p;
  logic [P_WIDTH-1:0]   gain_q;
  logic [Q3_WIDTH-1:0]  gain_q3;
  logic                 gain_zero_a;
  logic                 gain_nan_a;

  always_ff @(posedge clk) begin
    gain_p <= p[15:0];
    gain_q <= ONE - p;
    gain_q3 <= THREE - Q3_WIDTH'(p) - (Q3_WIDTH'(p) << 1);
    gain_zero_a <= p == '0 || p == ONE;
    gain_nan_a <= p_nan;
  end

  // gain: radix-4 partial products in carry-save form, modulo 2^31 because
  // g is at most 2^30
  localparam int GAIN_DIGITS = 8;

  localparam int GAIN_ZEROS = tree_low_zeros(GAIN_DIGITS, tree_levels(GAIN_DIGITS), 1, shifted_rows(0, 2));

  logic [GAIN_WIDTH-1:0]          gain_rows [GAIN_DIGITS];
  logic [GAIN_WIDTH-1:0]          gain_pair [2];
  logic [GAIN_WIDTH-1:0]          gain_sum_q;
  logic [GAIN_WIDTH-1:GAIN_ZEROS] gain_carry_q;
  logic                  gain_zero_b;
  logic                  gain_nan_b;

  for (genvar digit = 0; digit < GAIN_DIGITS; digit++) begin : g_gain_digit
    logic [Q3_WIDTH-1:0] multiple;

    always_comb begin
      case (gain_p[2*digit +: 2])
        2'd0: multiple = '0;
        2'd1: multiple = Q3_WIDTH'(gain_q);
        2'd2: multiple = Q3_WIDTH'(gain_q) << 1;
        default: multiple = gain_q3;
      endcase
    end

    assign gain_rows[digit] = GAIN_WIDTH'(multiple) << (2 * digit);
  end

  carry_save_tree #(
    .OPERANDS (GAIN_DIGITS),
    .WIDTH    (GAIN_WIDTH)
  ) u_gain_tree (
    .operands (gain_rows),
    .results  (gain_pair)
  );

  // the carry row's low bits that are always zero are left out
  always_ff @(posedge clk) begin
    gain_sum_q <= gain_pair[0];
    gain_carry_q <= gain_pair[1][GAIN_WIDTH-1:GAIN_ZEROS];
    gain_zero_b <= gain_zero_a;
    gain_nan_b <= gain_nan_a;
  end

  // gain: resolve
  logic [GAIN_WIDTH-1:0] gain;
  logic                  gain_zero;
  logic                  gain_nan;

  always_ff @(posedge clk) begin
    gain <= gain_sum_q + {gain_carry_q, GAIN_ZEROS'(0)};
    gain_zero <= gain_zero_b;
    gain_nan <= gain_nan_b;
  end

  // |dP| and its flags, held until the slot starts
  // At the widest array the next slot's dP arrives before this slot starts,
  // so the entries are written and read in turn, one pair of each a slot.
  localparam int POINTER_BITS = DP_HOLD_DEPTH > 1 ? $clog2(DP_HOLD_DEPTH) : 1;

  logic [HOLD_WIDTH-1:0]   dp_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCORE_WIDTH-1:0]  dp_magnitude;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    hold_enable;
  logic [POINTER_BITS-1:0] write_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POINTER_BITS-1:0] read_pointer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HOLD_WIDTH-1:0]   held [DP_HOLD_DEPTH];
  logic [HOLD_WIDTH-1:0]   dp_held;

  assign dp_magnitude = score[SCORE_WIDTH-1] ? SCORE_WIDTH'(-score) : SCORE_WIDTH'(score);

  // an infinite dP takes the sign of its infinities, not of its finite terms
  assign dp_entry = {score_positive_infinite | score_negative_infinite ? score_negative_infinite : score[SCORE_WIDTH-1],
                     score_nan, score_positive_infinite | score_negative_infinite, dp_magnitude[MAGNITUDE_WIDTH-1:0]};
  assign hold_enable = score_valid & score_gradient;

  if (DP_HOLD_DEPTH > 1) begin : g_pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (hold_enable) begin
          write_pointer <= write_pointer == POINTER_BITS'(DP_HOLD_DEPTH - 1) ? '0 : write_pointer + 1'b1;
        end
        if (start) begin
          read_pointer <= read_pointer == POINTER_BITS'(DP_HOLD_DEPTH - 1) ? '0 : read_pointer + 1'b1;
        end
      end
    end

    assign dp_held = held[read_pointer];
  end else begin : g_single
    assign write_pointer = '0;
    assign read_pointer = '0;
    assign dp_held = held[0];
  end

  for (genvar entry = 0; entry < DP_HOLD_DEPTH; entry++) begin : g_hold
    logic                  hold_clk;
    logic [HOLD_WIDTH-1:0] hold;

    cg_cell u_gate (
      .clk         (clk),
      .enable      (hold_enable & write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_mode),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= dp_entry;
    end

    assign held[entry] = hold;
  end

  logic                       dp_sign;
  logic                       dp_nan;
  logic                       dp_infinite;
  logic [MAGNITUDE_WIDTH-1:0] dp_value;

  assign {dp_sign, dp_nan, dp_infinite, dp_value} = dp_held;

  // slot operands and flags, loaded at the start strobe
  logic                       start_clk;
  logic [MAGNITUDE_WIDTH-1:0] multiplicand;
  logic                       slot_sign;
  logic                       slot_nan;
  logic                       slot_infinite;
  logic                       slot_gain_zero;
  logic                       slot_key_valid;

  cg_cell u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    multiplicand <= dp_value;
    slot_sign <= dp_sign;
    slot_nan <= dp_nan | gain_nan;
    slot_infinite <= dp_infinite;
    slot_gain_zero <= gain_zero;
    slot_key_valid <= start_key_valid;
  end

  // multiply step: DIGIT_BITS multiplier bits a cycle
  logic [MAGNITUDE_WIDTH-1:0]   step_multiplicand;
  logic [DIGIT_BITS-1:0]        digits;
  logic [ACCUMULATOR_WIDTH-2:0] accumulator_sum;
  logic [ACCUMULATOR_WIDTH-1:0] accumulator_carry;
  logic                         low_carry;
  logic [LOW_WIDTH-1:0]         multiplier;
  logic [STEP_WIDTH-1:0]        step_rows [DIGIT_BITS+2];
  logic [STEP_WIDTH-1:0]        step_pair [2];
  logic [DIGIT_BITS:0]          step_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LOW_WIDTH-1:0]         gain_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain_wide = LOW_WIDTH'(gain);
  assign step_multiplicand = start ? dp_value : multiplicand;
  assign digits = start ? gain[DIGIT_BITS-1:0] : multiplier[DIGIT_BITS-1:0];

  for (genvar row = 0; row < DIGIT_BITS; row++) begin : g_step_row
    assign step_rows[row] = digits[row] ? STEP_WIDTH'(step_multiplicand) << row : '0;
  end
  assign step_rows[DIGIT_BITS] = start ? '0 : STEP_WIDTH'(accumulator_sum);
  assign step_rows[DIGIT_BITS+1] = start ? '0 : STEP_WIDTH'(accumulator_carry);

  carry_save_tree #(
    .OPERANDS (DIGIT_BITS + 2),
    .WIDTH    (STEP_WIDTH)
  ) u_step_tree (
    .operands (step_rows),
    .results  (step_pair)
  );

  assign step_low = {1'b0, step_pair[0][DIGIT_BITS-1:0]} + {1'b0, step_pair[1][DIGIT_BITS-1:0]} +
                    {{DIGIT_BITS{1'b0}}, low_carry & ~start};

  always_ff @(posedge clk) begin
    accumulator_sum <= step_pair[0][STEP_WIDTH-2:DIGIT_BITS];
    accumulator_carry <= step_pair[1][STEP_WIDTH-1:DIGIT_BITS];
    low_carry <= step_low[DIGIT_BITS];
    if (start) begin
      multiplier <= {step_low[DIGIT_BITS-1:0], gain_wide[LOW_WIDTH-1:DIGIT_BITS]};
    end else begin
      multiplier <= {step_low[DIGIT_BITS-1:0], multiplier[LOW_WIDTH-1:DIGIT_BITS]};
    end
  end

  logic finish;

  delay_line #(
    .WIDTH (1),
    .DEPTH (ITERATIONS)
  ) u_finish (
    .clk (clk),
    .rst (rst),
    .in  (start),
    .out (finish)
  );

  // resolve the high part, lower half
  logic [HIGH_LOW:0]        resolve_low;
  logic [HIGH_LOW-1:0]      resolve_low_q;
  logic                     resolve_carry_q;
  logic [HIGH_UPPER-1:0]    resolve_sum_q;
  logic [HIGH_UPPER-1:0]    resolve_carry_row_q;
  logic [LOW_WIDTH-1:0]     resolve_product_low;
  logic [3:0]               resolve_flags;
  logic                     resolve_key_valid;
  logic                     resolve_valid;

  assign resolve_low = {1'b0, accumulator_sum[HIGH_LOW-1:0]} + {1'b0, accumulator_carry[HIGH_LOW-1:0]} + (HIGH_LOW+1)'(low_carry);

  always_ff @(posedge clk) begin
    resolve_low_q <= resolve_low[HIGH_LOW-1:0];
    resolve_carry_q <= resolve_low[HIGH_LOW];
    resolve_sum_q <= accumulator_sum[HIGH_WIDTH-1:HIGH_LOW];
    resolve_carry_row_q <= accumulator_carry[HIGH_WIDTH-1:HIGH_LOW];
    resolve_product_low <= multiplier;
    resolve_flags <= {slot_sign, slot_nan, slot_infinite, slot_gain_zero};
    resolve_key_valid <= slot_key_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= finish;
    end
  end

  // resolve the high part, upper half
  logic [PRODUCT_WIDTH-1:0] product;
  logic [3:0]               product_flags;
  logic                     product_key_valid;
  logic                     product_valid;

  always_ff @(posedge clk) begin
    product <= {resolve_sum_q + resolve_carry_row_q + HIGH_UPPER'(resolve_carry_q), resolve_low_q, resolve_product_low};
    product_flags <= resolve_flags;
    product_key_valid <= resolve_key_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= resolve_valid;
    end
  end

  // leading zeros
  logic [COUNT_BITS-1:0]    zeros;
  logic [PRODUCT_WIDTH-1:0] count_product;
  logic [COUNT_BITS-1:0]    count_zeros;
  logic [3:0]               count_flags;
  logic                     count_key_valid;
  logic                     count_valid;

  leading_zero_count #(
    .WIDTH (PRODUCT_WIDTH)
  ) u_zeros (
    .value (product),
    .count (zeros)
  );

  always_ff @(posedge clk) begin
    count_product <= product;
    count_zeros <= zeros;
    count_flags <= product_flags;
    count_key_valid <= product_key_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= product_valid;
    end
  end

  // normalize: eight significant bits, round bit and sticky
  // The sticky bits are the product bits below the round bit, found with a
  // mask from the zero count instead of the shifted word.
  logic [PRODUCT_WIDTH-1:0] normalized;
  logic [PRODUCT_WIDTH-1:0] sticky_mask;
  logic [7:0]               exponent;
  logic                     zero;

  assign normalized = count_product << count_zeros;

  for (genvar bit_index = 0; bit_index < PRODUCT_WIDTH; bit_index++) begin : g_mask
    if (bit_index < PRODUCT_WIDTH - 9) begin : g_below
      assign sticky_mask[bit_index] = count_zeros < COUNT_BITS'(PRODUCT_WIDTH - 9 - bit_index);
    end else begin : g_above
      assign sticky_mask[bit_index] = 1'b0;
    end
  end

  // A product with its leading one at bit i is 2^(i-57) to within a factor two,
  // so its BF16 exponent field is i - 57 + 127 = PRODUCT_WIDTH - 1 - zeros + 70.
  assign exponent = 8'(PRODUCT_WIDTH + 69) - 8'(count_zeros);
  assign zero = count_zeros == COUNT_BITS'(PRODUCT_WIDTH);

  logic [7:0] kept_q;
  logic       round_q;
  logic       sticky_q;
  logic [7:0] exponent_q;
  logic       zero_q;
  logic [3:0] round_flags;
  logic       round_key_valid;
  logic       round_valid;

  always_ff @(posedge clk) begin
    kept_q <= normalized[PRODUCT_WIDTH-1 -: 8];
    round_q <= normalized[PRODUCT_WIDTH-9];
    sticky_q <= |(count_product & sticky_mask);
    exponent_q <= exponent;
    zero_q <= zero;
    round_flags <= count_flags;
    round_key_valid <= count_key_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= count_valid;
    end
  end

  // round to nearest even and pick the code
  logic [8:0]  rounded;
  logic [7:0]  rounded_exponent;
  logic [6:0]  fraction;
  logic        sign;
  logic        nan;
  logic        infinite;
  logic        gain_is_zero;

  assign rounded = {1'b0, kept_q} + {8'd0, round_q & (sticky_q | kept_q[0])};
  assign rounded_exponent = exponent_q + 8'(rounded[8]);
  assign fraction = rounded[8] ? rounded[7:1] : rounded[6:0];
  assign {sign, nan, infinite, gain_is_zero} = round_flags;

  always_comb begin
    if (!round_key_valid) begin
      out_data = 16'h0000;
    end else if (nan || (infinite && gain_is_zero)) begin
      out_data = 16'h7FC0;
    end else if (infinite) begin
      out_data = {sign, 15'h7F80};
    end else if (zero_q) begin
      out_data = 16'h0000;
    end else begin
      out_data = {sign, rounded_exponent, fraction};
    end
  end

  assign out_valid = round_valid;

endmodule
