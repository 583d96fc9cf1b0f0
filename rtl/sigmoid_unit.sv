// Sigmoid of a scaled and biased score.
// The score is scaled by 2^(scale-13), saturated, biased and saturated to the
// 17-bit argument x (units 2^-12). The magnitude of x picks a segment of the
// fit table and the offset inside it, and one carry-save product gives
// base + rise * offset, rounded. For negative x the table entries are taken
// as 1 - base and -rise, so p = 1 - f needs no subtraction of its own.
module sigmoid_unit
  import attn_pkg::*;
(
  input  logic                          clk,
  input  logic signed [SCORE_WIDTH-1:0] score,
  input  logic                          score_nan,
  input  logic [SCALE_WIDTH-1:0]        scale,
  input  logic [BIAS_WIDTH-1:0]         bias,
  output logic [P_WIDTH-1:0]            p,
  output logic                          p_nan
);

  `include "sigmoid_table.svh"

  localparam int SEGMENT_BITS = 10;
  localparam int SEGMENTS = 32;
  localparam int RISE_BITS = $bits(SIGMOID_RISE[0]);
  localparam int SCALED_WIDTH = 22;
  localparam int FIT_WIDTH = P_WIDTH + SEGMENT_BITS + 1;
  localparam logic [P_WIDTH-1:0] ONE = P_WIDTH'(1) << 16;

  // scale and saturate to 22 bits, enough for any bias to leave x saturated
  // The score is in range when every bit that the shift keeps above bit 21
  // equals its sign. The mask of those bits depends on the scale alone, so it
  // is registered with the shift and the check runs beside the shifter. Its
  // upper bits are always set, because the shift is at most 31.
  localparam int RANGE_BITS = SCORE_WIDTH + 3 - SCALED_WIDTH;

  logic [4:0]                      shift_next;
  logic [4:0]                      right_shift;
  logic [30:0]                     range_mask;
  logic [SCALED_WIDTH-1:0]         shifted;
  logic [RANGE_BITS-1:0]           range_bits;
  logic                            in_range;
  logic signed [SCALED_WIDTH-1:0]  scaled;
  logic signed [SCALED_WIDTH-1:0]  scaled_q;
  logic                            scaled_nan;

  assign shift_next = 5'd15 - scale;

  always_ff @(posedge clk) begin
    right_shift <= shift_next;
    for (int position = 0; position < 31; position++) begin
      range_mask[position] <= position >= int'(shift_next);
    end
  end

  assign shifted = SCALED_WIDTH'($signed({score, 2'b00}) >>> right_shift);
  assign range_bits = score[SCORE_WIDTH-1:SCALED_WIDTH-3];
  assign in_range = ~|((range_bits ^ {RANGE_BITS{score[SCORE_WIDTH-1]}}) & {{(RANGE_BITS-31){1'b1}}, range_mask});

  always_comb begin
    if (in_range) begin
      scaled = shifted;
    end else begin
      scaled = {score[SCORE_WIDTH-1], {(SCALED_WIDTH-1){~score[SCORE_WIDTH-1]}}};
    end
  end

  always_ff @(posedge clk) begin
    scaled_q <= scaled;
    scaled_nan <= score_nan;
  end

  // bias and saturate to x
  logic signed [SCALED_WIDTH:0] biased;
  logic signed [X_WIDTH-1:0]    x;
  logic signed [X_WIDTH-1:0]    x_q;
  logic                         x_nan;

  assign biased = (SCALED_WIDTH+1)'(scaled_q) + ((SCALED_WIDTH+1)'($signed(bias)) <<< 4);

  always_comb begin
    if (biased > $signed((SCALED_WIDTH+1)'(2 ** (X_WIDTH - 1) - 1))) begin
      x = {1'b0, {(X_WIDTH-1){1'b1}}};
    end else if (biased < -$signed((SCALED_WIDTH+1)'(2 ** (X_WIDTH - 1)))) begin
      x = {1'b1, {(X_WIDTH-1){1'b0}}};
    end else begin
      x = biased[X_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    x_q <= x;
    x_nan <= scaled_nan;
  end

  // magnitude, segment and offset
  logic [X_WIDTH-1:0]      magnitude;
  logic                    negative_q;
  logic                    flat_q;
  logic [4:0]              segment_q;
  logic [SEGMENT_BITS-1:0] offset_q;
  logic                    segment_nan;

  assign magnitude = x_q[X_WIDTH-1] ? X_WIDTH'(-x_q) : X_WIDTH'(x_q);

  always_ff @(posedge clk) begin
    negative_q <= x_q[X_WIDTH-1];
    flat_q <= magnitude[16] | magnitude[15];
    segment_q <= magnitude[14:10];
    offset_q <= magnitude[9:0];
    segment_nan <= x_nan;
  end

  // table lookup, mirrored for negative x
  // Three times the rise comes from the table too, for the radix-4 digits of
  // the offset below.
  localparam int RISE3_BITS = RISE_BITS + 3;

  logic [15:0]                entry_base;
  logic signed [RISE3_BITS-1:0] entry_rise;
  logic signed [RISE3_BITS-1:0] entry_rise3;
  logic [15:0]                base;
  logic signed [RISE3_BITS-1:0] rise;
  logic signed [RISE3_BITS-1:0] rise3;
  logic [15:0]                base_q;
  logic signed [RISE3_BITS-1:0] rise_q;
  logic signed [RISE3_BITS-1:0] rise3_q;
  logic [SEGMENT_BITS-1:0]    offset_d;
  logic                       negative_d;
  logic                       lookup_nan;

  always_comb begin
    if (flat_q) begin
      entry_base = 16'(SIGMOID_BASE[SEGMENTS]);
      entry_rise = '0;
      entry_rise3 = '0;
    end else begin
      entry_base = 16'(SIGMOID_BASE[{1'b0, segment_q}]);
      entry_rise = RISE3_BITS'(SIGMOID_RISE[segment_q]);
      entry_rise3 = RISE3_BITS'(3 * int'(SIGMOID_RISE[segment_q]));
    end
    if (negative_q) begin
      base = 16'(ONE - P_WIDTH'(entry_base));
      rise = -entry_rise;
      rise3 = -entry_rise3;
    end else begin
      base = entry_base;
      rise = entry_rise;
      rise3 = entry_rise3;
    end
  end

  // Every base lies in [1/2, 1), so base and 1 - base fit in 16 bits.
  always_ff @(posedge clk) begin
    base_q <= base;
    rise_q <= rise;
    rise3_q <= rise3;
    offset_d <= offset_q;
    negative_d <= negative_q;
    lookup_nan <= segment_nan;
  end

  // base * 1024 + rise * offset + rounding in carry-save form
  // The rounding constant is 511 for negative x, because 1 - f takes the floor
  // of the negated interpolation.
  localparam int DIGITS = SEGMENT_BITS / 2;
  localparam int FIT_ROWS = DIGITS + 1;

  localparam int FIT_ZEROS = tree_low_zeros(FIT_ROWS, tree_levels(FIT_ROWS), 1, shifted_rows(1, 2));

  logic [FIT_WIDTH-1:0]         fit_rows [FIT_ROWS];
  logic [FIT_WIDTH-1:0]         fit [2];
  logic [FIT_WIDTH-1:0]         fit_sum_q;
  logic [FIT_WIDTH-1:FIT_ZEROS] fit_carry_q;
  logic                 fit_nan;

  assign fit_rows[0] = FIT_WIDTH'({base_q, negative_d ? 10'd511 : 10'd512});

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic signed [RISE3_BITS-1:0] multiple;

    always_comb begin
      case (offset_d[2*digit +: 2])
        2'd0: multiple = '0;
        2'd1: multiple = rise_q;
        2'd2: multiple = rise_q <<< 1;
        default: multiple = rise3_q;
      endcase
    end

    assign fit_rows[digit+1] = FIT_WIDTH'(multiple) << (2 * digit);
  end

  carry_save_tree #(
    .OPERANDS (FIT_ROWS),
    .WIDTH    (FIT_WIDTH)
  ) u_fit_tree (
    .operands (fit_rows),
    .results  (fit)
  );

  // the carry row's low bits that are always zero are left out
  always_ff @(posedge clk) begin
    fit_sum_q <= fit[0];
    fit_carry_q <= fit[1][FIT_WIDTH-1:FIT_ZEROS];
    fit_nan <= lookup_nan;
  end

  // resolve and drop the offset bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FIT_WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = fit_sum_q + {fit_carry_q, FIT_ZEROS'(0)};

  always_ff @(posedge clk) begin
    p <= total[SEGMENT_BITS +: P_WIDTH];
    p_nan <= fit_nan;
  end

endmodule
