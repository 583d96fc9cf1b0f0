// Score gradients from the four slices, packed sixteen keys to a link beat.
//
// Every backward slot gives one dS from each slice, for keys 4t to 4t+3, so
// four slots fill a beat. A row's last beat is sent after its last slot, with
// the places of slots that were never issued set to zero.
module grad_pack
  import attn_pkg::*;
#(
  parameter int BUS_STAGES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,
  input  logic pass_start,
  input  logic [7:0] last_slot,

  // score gradients at the slice pins
  input  logic gradient_valid,
  input  logic [SLICES*16-1:0] gradient_data,

  // beat to the link
  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic [TAG_WIDTH-1:0] beat_tag
);

  // east along the south strip
  logic aligned_valid;
  logic [SLICES*16-1:0] aligned_data;

  engine_delay #(
    .WIDTH(1),
    .STAGES(BUS_STAGES),
    .RESETTABLE(1'b1)
  ) u_valid_delay (
    .clk(clk),
    .rst(rst),
    .d(gradient_valid),
    .q(aligned_valid)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_bus
    engine_delay #(
      .WIDTH(16),
      .STAGES(BUS_STAGES)
    ) u_delay (
      .clk(clk),
      .rst(rst),
      .d(gradient_data[16*s +: 16]),
      .q(aligned_data[16*s +: 16])
    );
  end

  // slot position in the row
  logic [7:0] slot;
  logic [6:0] row;
  logic row_end;

  assign row_end = slot == last_slot;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      slot <= '0;
      row <= '0;
    end else if (aligned_valid) begin
      if (row_end) begin
        slot <= '0;
        row <= row + 1'b1;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  // Slot 4b+k fills lanes 4k to 4k+3. The first slot of a beat also clears
  // the other lanes, which leaves zeros where a short last beat has no slot.
  // A lane is written in one slot of four and cleared in another, so each
  // has a clock gate. Each lane's register stands in its own generate block:
  // one array written under sixteen gated clocks reads as a memory with
  // several write clocks, which a netlist reader cannot map to flops.
  logic [15:0] lane [16];

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic lane_clk;
    logic [15:0] value;

    cg_cell u_gate (
      .clk(clk),
      .enable(aligned_valid && (slot[1:0] == 2'(i / SLICES) || slot[1:0] == 2'd0)),
      .test_enable(scan_mode),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (slot[1:0] == 2'(i / SLICES)) begin
        value <= aligned_data[16*(i % SLICES) +: 16];
      end else begin
        value <= '0;
      end
    end

    assign lane[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= aligned_valid && (slot[1:0] == 2'd3 || row_end);
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      beat_tag <= {1'b1, row_end, row, 1'b0, slot[7:2]};
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_data[16*i +: 16] = lane[i];
    end
  end

endmodule
