// Weighted value sums of the slice.
// Each cycle one group of ARRAY_WIDTH values is weighted by the slot's p, each
// product rounded half away from zero to units 2^-16, and added to the group's
// running sums. A lane owns the GROUPS sums of its column and one adder; the
// sums of a group sit behind their own clock gate and load only in the group's
// cycle. The first slot of a row starts the sums from zero, and on the last
// slot the adder outputs also go to the drain, so rows follow with no gap.
module value_accum
  import attn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_mode,
  input  logic                         in_valid,
  input  logic [GROUP_INDEX_BITS-1:0]  in_group,
  input  logic                         in_first,
  input  logic                         in_last,
  input  logic                         in_key_valid,
  input  logic [P_WIDTH-1:0]           p,
  input  logic                         p_nan,
  input  logic [GROUP_BITS-1:0]        in_value,
  output logic [SUM_WIDTH-1:0]         lane_total [ARRAY_WIDTH],
  output logic                         lane_total_nan [ARRAY_WIDTH],
  output logic [GROUPS-1:0]            capture
);

  localparam int LANES = ARRAY_WIDTH;
  localparam int PRODUCT_WIDTH = P_WIDTH + 4;
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH + 14 - 9;

  // weight and multiply
  logic [P_WIDTH-1:0] weight;

  assign weight = in_key_valid & ~p_nan ? p : '0;

  // An empty slot's V word may never have been read, so its code is cleared
  // too. The weight alone already makes the term zero, but an unknown code
  // would still turn the sum unknown in four-state simulation.
  logic [GROUP_BITS-1:0] value_code;

  assign value_code = in_key_valid ? in_value : '0;

  logic [PRODUCT_WIDTH-1:0] product [LANES];
  logic [3:0]               shift [LANES];
  logic                     sign [LANES];
  logic                     nan [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_weight
    logic [3:0] mantissa;
    // E4M3 has four exponent bits and no infinity
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] exponent;
    logic       infinite;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       value_nan;

    fp8_decode u_value (
      .code     (value_code[8*lane +: 8]),
      .wide     (1'b0),
      .sign     (sign[lane]),
      .mantissa (mantissa),
      .exponent (exponent),
      .nan      (value_nan),
      .infinite (infinite)
    );

    assign product[lane] = weight * mantissa;
    assign shift[lane] = exponent[3:0] - 4'd1;
    assign nan[lane] = in_key_valid & (p_nan | value_nan);
  end

  logic [PRODUCT_WIDTH-1:0]    product_q [LANES];
  logic [3:0]                  shift_q [LANES];
  logic                        sign_q [LANES];
  logic                        nan_q [LANES];
  logic                        product_valid;
  logic [GROUP_INDEX_BITS-1:0] product_group;
  logic                        product_first;
  logic                        product_last;

  always_ff @(posedge clk) begin
    product_q <= product;
    shift_q <= shift;
    sign_q <= sign;
    nan_q <= nan;
    product_group <= in_group;
    product_first <= in_first;
    product_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  // Scale to units 2^-25, keep the rounded magnitude in units 2^-16 and fold
  // the sign in as a one's complement plus carry-in, because
  // -(a + half) = ~a + ~half in two's complement.
  logic [ROUNDED_WIDTH-1:0] term [LANES];
  logic                     term_carry [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PRODUCT_WIDTH+13:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scaled = (PRODUCT_WIDTH+14)'(product_q[lane]) << shift_q[lane];
    assign term[lane] = scaled[PRODUCT_WIDTH+13:9] ^ {ROUNDED_WIDTH{sign_q[lane]}};
    assign term_carry[lane] = scaled[8] ^ sign_q[lane];
  end

  logic [ROUNDED_WIDTH-1:0]    term_q [LANES];
  logic                        term_carry_q [LANES];
  logic                        term_sign_q [LANES];
  logic                        term_nan_q [LANES];
  logic [GROUPS-1:0]           term_read [LANES];
  logic [GROUPS-1:0]           sum_enable;

  always_ff @(posedge clk) begin
    term_q <= term;
    term_carry_q <= term_carry;
    term_sign_q <= sign_q;
    term_nan_q <= nan_q;
  end

  // Each lane has its own copy of the sum select, which reads zero on the
  // first slot of a row, to keep the select's load off the adder's path.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        term_read[lane][group] <= product_group == GROUP_INDEX_BITS'(group) && !product_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_enable <= '0;
      capture <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        sum_enable[group] <= product_valid & product_group == GROUP_INDEX_BITS'(group);
        capture[group] <= product_valid & product_last & product_group == GROUP_INDEX_BITS'(group);
      end
    end
  end

  // running sums, one clock gate per group
  logic [SUM_WIDTH-1:0] stored [GROUPS][LANES];
  logic                 stored_nan [GROUPS][LANES];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                 gated_clk;
    logic [SUM_WIDTH-1:0] sums [LANES];
    logic                 nans [LANES];

    cg_cell u_gate (
      .clk         (clk),
      .enable      (sum_enable[group]),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sums <= lane_total;
      nans <= lane_total_nan;
    end

    assign stored[group] = sums;
    assign stored_nan[group] = nans;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SUM_WIDTH-1:0] previous;
    logic                 previous_nan;

    always_comb begin
      previous = '0;
      previous_nan = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        if (term_read[lane][group]) begin
          previous = previous | stored[group][lane];
          previous_nan = previous_nan | stored_nan[group][lane];
        end
      end
    end

    assign lane_total[lane] = previous + {{(SUM_WIDTH-ROUNDED_WIDTH){term_sign_q[lane]}}, term_q[lane]} + SUM_WIDTH'(term_carry_q[lane]);
    assign lane_total_nan[lane] = previous_nan | term_nan_q[lane];
  end

endmodule
