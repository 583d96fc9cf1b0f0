// Exact sum of the four partials rounded to BF16.
//
// The four 34-bit sums are added in two stages to a 36-bit total in units of
// 2^-16. Alongside the total we form total - 1, whose complement is the
// magnitude of a negative total, so no stage carries a negation after an add.
// We then count leading zeros, normalize and round to nearest even. The total
// never exceeds 2^35 in magnitude, so the result is always a normal number
// (exponent 111 to 147) and needs no subnormal or overflow case.
module reduce_round
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [SLICES*SUM_WIDTH-1:0] in_sum,
  input  logic in_nan,
  output logic out_valid,
  output logic [15:0] out_value
);

  localparam int PAIR_WIDTH = SUM_WIDTH + 1;
  localparam int STAGES = 7;
  localparam logic [7:0] EXPONENT_TOP = 8'd146;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  logic [STAGES-1:0] valid;
  logic [STAGES-2:0] nan;

  // valid and NaN beside the data
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    nan <= {nan[STAGES-3:0], in_nan};
  end

  // pair sums
  logic signed [SUM_WIDTH-1:0] part [SLICES];
  logic signed [PAIR_WIDTH-1:0] pair_low;
  logic signed [PAIR_WIDTH-1:0] pair_high;
  logic signed [TOTAL_WIDTH-1:0] pair_high_less;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      part[s] = in_sum[s*SUM_WIDTH +: SUM_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    pair_low <= PAIR_WIDTH'(part[0]) + PAIR_WIDTH'(part[1]);
    pair_high <= PAIR_WIDTH'(part[2]) + PAIR_WIDTH'(part[3]);
    pair_high_less <= TOTAL_WIDTH'(part[2]) + TOTAL_WIDTH'(part[3]) - TOTAL_WIDTH'(1);
  end

  // total and total - 1
  logic signed [TOTAL_WIDTH-1:0] total;
  logic signed [TOTAL_WIDTH-1:0] total_less;

  always_ff @(posedge clk) begin
    total <= TOTAL_WIDTH'(pair_low) + TOTAL_WIDTH'(pair_high);
    total_less <= TOTAL_WIDTH'(pair_low) + pair_high_less;
  end

  // sign and magnitude
  logic sign [4];
  logic [TOTAL_WIDTH-1:0] magnitude;

  always_ff @(posedge clk) begin
    sign[0] <= total[TOTAL_WIDTH-1];
    magnitude <= total[TOTAL_WIDTH-1] ? ~total_less : total;
  end

  // leading zeros, by a tree over the magnitude padded to 64 bits
  logic [5:0] leading_next;
  logic [5:0] leading;
  logic [TOTAL_WIDTH-1:0] unshifted;

  always_comb begin
    logic [63:0] node_valid [7];
    logic [5:0] node_count [7][64];

    node_valid[0] = {magnitude, (64 - TOTAL_WIDTH)'(0)};
    for (int i = 0; i < 64; i++) begin
      node_count[0][i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      node_valid[level] = '0;
      for (int i = 0; i < 64; i++) begin
        node_count[level][i] = '0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        node_valid[level][i] = node_valid[level-1][2*i+1] || node_valid[level-1][2*i];
        if (node_valid[level-1][2*i+1]) begin
          node_count[level][i] = node_count[level-1][2*i+1];
        end else begin
          node_count[level][i] = node_count[level-1][2*i] | 6'(1 << (level - 1));
        end
      end
    end
    leading_next = node_count[6][0];
  end

  always_ff @(posedge clk) begin
    sign[1] <= sign[0];
    unshifted <= magnitude;
    leading <= leading_next;
  end

  // normalize
  logic [TOTAL_WIDTH-1:0] normal;
  logic [7:0] exponent;

  always_ff @(posedge clk) begin
    sign[2] <= sign[1];
    normal <= unshifted << leading;
    exponent <= EXPONENT_TOP - 8'(leading);
  end

  // round to nearest even
  logic [14:0] truncated;
  logic increment;
  logic zero;

  always_ff @(posedge clk) begin
    sign[3] <= sign[2];
    truncated <= {exponent, normal[34:28]};
    increment <= normal[27] && (normal[26:0] != '0 || normal[28]);
    zero <= !normal[35];
  end

  always_ff @(posedge clk) begin
    if (nan[STAGES-2]) begin
      out_value <= BF16_NAN;
    end else if (zero) begin
      out_value <= '0;
    end else begin
      out_value <= {sign[3], truncated + 15'(increment)};
    end
  end

  assign out_valid = valid[STAGES-1];

endmodule
