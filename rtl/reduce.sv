// Sum of the four slices' partial outputs, packed into forward link beats.
//
// The slices drain in lockstep, so the four partial buses only need the same
// number of register stages on their way east to line up. After the sum and
// rounding, sixteen BF16 values make one beat, and a row's 64 sums make four.
module reduce
  import attn_pkg::*;
#(
  parameter int BUS_STAGES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,
  input  logic pass_start,

  // partial buses at the slice pins
  input  logic partial_valid,
  input  logic [SLICES*SUM_WIDTH-1:0] partial_sum,
  input  logic [SLICES-1:0] partial_nan,

  // beat to the link
  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic [TAG_WIDTH-1:0] beat_tag
);

  // east along the south strip
  logic aligned_valid;
  logic [SLICES*SUM_WIDTH-1:0] aligned_sum;
  logic [SLICES-1:0] aligned_nan;

  engine_delay #(
    .WIDTH(1),
    .STAGES(BUS_STAGES),
    .RESETTABLE(1'b1)
  ) u_valid_delay (
    .clk(clk),
    .rst(rst),
    .d(partial_valid),
    .q(aligned_valid)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_bus
    engine_delay #(
      .WIDTH(SUM_WIDTH + 1),
      .STAGES(BUS_STAGES)
    ) u_delay (
      .clk(clk),
      .rst(rst),
      .d({partial_nan[s], partial_sum[s*SUM_WIDTH +: SUM_WIDTH]}),
      .q({aligned_nan[s], aligned_sum[s*SUM_WIDTH +: SUM_WIDTH]})
    );
  end

  // sum and round
  logic value_valid;
  logic [15:0] value;

  reduce_round u_round (
    .clk(clk),
    .rst(rst),
    .in_valid(aligned_valid),
    .in_sum(aligned_sum),
    .in_nan(aligned_nan != '0),
    .out_valid(value_valid),
    .out_value(value)
  );

  // gather sixteen values
  logic [5:0] element;
  logic [6:0] row;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      element <= '0;
      row <= '0;
    end else if (value_valid) begin
      element <= element + 1'b1;
      if (element == 6'(ELEMENTS - 1)) begin
        row <= row + 1'b1;
      end
    end
  end

  // Each lane is written once in sixteen values, so each has a clock gate.
  // Each lane's register stands in its own generate block: one array written
  // under sixteen gated clocks reads as a memory with several write clocks,
  // which a netlist reader cannot map to flops.
  logic [15:0] lane [16];

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic lane_clk;
    logic [15:0] held;

    cg_cell u_gate (
      .clk(clk),
      .enable(value_valid && element[3:0] == 4'(i)),
      .test_enable(scan_mode),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      held <= value;
    end

    assign lane[i] = held;
  end

  // The beat leaves the cycle after its last lane is written. The next
  // beat's first lane is written in that same cycle and lands behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= value_valid && element[3:0] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid && element[3:0] == 4'd15) begin
      beat_tag <= {1'b0, element[5:4] == 2'd3, row, 5'd0, element[5:4]};
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_data[16*i +: 16] = lane[i];
    end
  end

endmodule
