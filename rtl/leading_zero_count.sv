// Leading-zero count by a binary tree; an all-zero input gives WIDTH
module leading_zero_count #(
  parameter int WIDTH = 87,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int PADDED = 1 << COUNT_BITS;

  // A one just below the input stops the count at WIDTH for a zero input.
  logic [PADDED-1:0] padded;

  assign padded = {value, 1'b1, (PADDED-WIDTH-1)'(0)};

  for (genvar level = 0; level < COUNT_BITS; level++) begin : g_level
    localparam int NODES = PADDED >> (level + 1);
    /* verilator lint_off UNUSEDSIGNAL */
    logic           any [NODES];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [level:0] zeros [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign any[node] = padded[2*node+1] | padded[2*node];
        assign zeros[node] = ~padded[2*node+1];
      end else begin : g_join
        logic high_any;

        assign high_any = g_level[level-1].any[2*node+1];
        assign any[node] = high_any | g_level[level-1].any[2*node];
        assign zeros[node] = high_any ? {1'b0, g_level[level-1].zeros[2*node+1]} : {1'b1, g_level[level-1].zeros[2*node]};
      end
    end
  end

  assign count = g_level[COUNT_BITS-1].zeros[0];

endmodule
