// Register delay line for pipeline tags, cleared by reset
module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        stages[stage] <= '0;
      end
    end else begin
      stages[0] <= in;
      for (int stage = 1; stage < DEPTH; stage++) begin
        stages[stage] <= stages[stage-1];
      end
    end
  end

  assign out = stages[DEPTH-1];

endmodule
