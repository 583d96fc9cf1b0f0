// Levels of 3:2 carry-save adders, modulo 2^WIDTH
module carry_save_tree
  import attn_pkg::*;
#(
  parameter int OPERANDS = 16,
  parameter int WIDTH = 57,
  parameter int LEVELS = tree_levels(OPERANDS),
  parameter int RESULTS = tree_rows(OPERANDS, LEVELS)
) (
  input  logic [WIDTH-1:0] operands [OPERANDS],
  output logic [WIDTH-1:0] results [RESULTS]
);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = tree_rows(OPERANDS, level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_inputs
      assign rows = operands;
    end else begin : g_adders
      localparam int ABOVE = tree_rows(OPERANDS, level - 1);
      localparam int ABOVE_TRIPLES = ABOVE > 2 ? ABOVE / 3 : 0;

      for (genvar triple = 0; triple < ABOVE_TRIPLES; triple++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].rows[3*triple];
        assign b = g_level[level-1].rows[3*triple+1];
        assign c = g_level[level-1].rows[3*triple+2];
        assign rows[2*triple] = a ^ b ^ c;
        assign rows[2*triple+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 3 * ABOVE_TRIPLES; row < ABOVE; row++) begin : g_pass
        assign rows[2*ABOVE_TRIPLES+row-3*ABOVE_TRIPLES] = g_level[level-1].rows[row];
      end
    end
  end

  assign results = g_level[LEVELS].rows;

endmodule
