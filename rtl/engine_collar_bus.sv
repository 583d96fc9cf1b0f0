// BIST collar bus from the controller to all 36 collars and fail bits back.
//
// Every collar sees an operation the same number of cycles after the
// controller issues it. A slice registers the bus once more at its pins, so
// the branch to the top's own collars carries one extra stage in each
// direction to match.
module engine_collar_bus
  import attn_pkg::*;
#(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst,

  // controller side
  input  logic collar_mode,
  input  logic collar_valid,
  input  logic collar_write,
  input  logic [7:0] collar_address,
  input  logic collar_background,
  input  logic collar_clear,
  output logic [MACROS-1:0] fail,

  // slices
  output logic [SLICES-1:0] slice_mode,
  output logic [SLICES-1:0] slice_valid,
  output logic [SLICES-1:0] slice_write,
  output logic [SLICES*8-1:0] slice_address,
  output logic [SLICES-1:0] slice_background,
  output logic [SLICES-1:0] slice_clear,
  input  logic [SLICES*SLICE_MACROS-1:0] slice_fail,

  // top collars
  output logic top_mode,
  output logic top_valid,
  output logic top_write,
  output logic [7:0] top_address,
  output logic top_background,
  output logic top_clear,
  input  logic [3:0] top_fail
);

  localparam int BUS_BITS = 13;
  localparam int TOP_MACROS = MACROS - SLICES * SLICE_MACROS;

  // shared first stage beside the controller
  logic [BUS_BITS-1:0] trunk;

  engine_delay #(
    .WIDTH(BUS_BITS),
    .STAGES(1),
    .RESETTABLE(1'b1)
  ) u_trunk (
    .clk(clk),
    .rst(rst),
    .d({collar_mode, collar_valid, collar_write, collar_address, collar_background, collar_clear}),
    .q(trunk)
  );

  // branches
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    engine_delay #(
      .WIDTH(BUS_BITS),
      .STAGES(STAGES - 1),
      .RESETTABLE(1'b1)
    ) u_out (
      .clk(clk),
      .rst(rst),
      .d(trunk),
      .q({slice_mode[s], slice_valid[s], slice_write[s], slice_address[8*s +: 8], slice_background[s], slice_clear[s]})
    );

    engine_delay #(
      .WIDTH(SLICE_MACROS),
      .STAGES(STAGES),
      .RESETTABLE(1'b1)
    ) u_back (
      .clk(clk),
      .rst(rst),
      .d(slice_fail[SLICE_MACROS*s +: SLICE_MACROS]),
      .q(fail[SLICE_MACROS*s +: SLICE_MACROS])
    );
  end

  engine_delay #(
    .WIDTH(BUS_BITS),
    .STAGES(STAGES),
    .RESETTABLE(1'b1)
  ) u_top_out (
    .clk(clk),
    .rst(rst),
    .d(trunk),
    .q({top_mode, top_valid, top_write, top_address, top_background, top_clear})
  );

  engine_delay #(
    .WIDTH(TOP_MACROS),
    .STAGES(STAGES + 1),
    .RESETTABLE(1'b1)
  ) u_top_back (
    .clk(clk),
    .rst(rst),
    .d(top_fail),
    .q(fail[MACROS-1 -: TOP_MACROS])
  );

endmodule
