// Drain register of the partial bus.
// At the end of a row each group of sums is copied in the cycle its last term
// is added, behind the group's own clock gate. From the cycle after group 0 is
// copied, sums 0 to 63 are sent one a cycle. A row lasts at least 64 cycles,
// so the next row's copy never overtakes a sum that is still to be sent.
module drain
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_mode,
  input  logic [SUM_WIDTH-1:0] lane_total [ARRAY_WIDTH],
  input  logic                 lane_total_nan [ARRAY_WIDTH],
  input  logic [GROUPS-1:0]    capture,
  output logic                 out_valid,
  output logic [SUM_WIDTH-1:0] out_sum,
  output logic                 out_nan
);

  localparam int LANES = ARRAY_WIDTH;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int INDEX_BITS = $clog2(ELEMENTS);

  // copies of the finished sums
  logic [SUM_WIDTH-1:0] stored [GROUPS][LANES];
  logic                 stored_nan [GROUPS][LANES];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                 gated_clk;
    logic [SUM_WIDTH-1:0] sums [LANES];
    logic                 nans [LANES];

    cg_cell u_gate (
      .clk         (clk),
      .enable      (capture[group]),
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

  // send counter
  logic [INDEX_BITS-1:0] index;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      index <= '0;
    end else if (capture[0]) begin
      out_valid <= 1'b1;
      index <= '0;
    end else if (out_valid) begin
      out_valid <= index != INDEX_BITS'(ELEMENTS - 1);
      index <= index + 1'b1;
    end
  end

  assign out_sum = stored[index[INDEX_BITS-1:LANE_BITS]][index[LANE_BITS-1:0]];
  assign out_nan = stored_nan[index[INDEX_BITS-1:LANE_BITS]][index[LANE_BITS-1:0]];

endmodule
