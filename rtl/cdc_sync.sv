// Two-stage synchronizer for a level. With RESET off the stages have no reset
// and always follow the source, which suits a level that a port reads while
// its own domain's clock runs through that domain's reset.
module cdc_sync #(
  parameter bit   RESET = 1'b1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    if (RESET && rst) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
