// Slot sequencing of the slice.
// The slice has no key loop: each strobe on the row bus starts a slot, and the
// slot's phase picks the K macro to read (and, backward, the V macro for dO.v)
// in the same cycle as the query or dO group arrives. The tags that travel with
// the data are delayed copies of the phase. Forward, a second follower replays
// the strobes once p is ready and reads V for the weighted sums, and backward a
// delayed strobe starts the gradient of each slot.
module slice_ctrl
  import attn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        slot,
  input  logic                        slot_key_valid,
  input  logic                        slot_row_end,
  input  logic                        backward,
  output logic                        key_request,
  output logic [GROUP_INDEX_BITS-1:0] key_group,
  output logic [7:0]                  key_address,
  output logic                        value_request,
  output logic [GROUP_INDEX_BITS-1:0] value_group,
  output logic [7:0]                  value_address,
  output logic                        score_valid,
  output logic                        score_first,
  output logic                        score_last,
  output logic                        score_gradient,
  output logic                        accum_valid,
  output logic [GROUP_INDEX_BITS-1:0] accum_group,
  output logic                        accum_first,
  output logic                        accum_last,
  output logic                        accum_key_valid,
  output logic                        grad_start,
  output logic                        grad_key_valid
);

  localparam int PHASE_BITS = GROUP_INDEX_BITS + 1;
  localparam int VALUE_DELAY = P_READY - QUERY_DELAY;
  localparam int START_DELAY = GRAD_START - VALUE_DELAY;

  // slot as seen on the row bus
  logic                  slot_active;
  logic [PHASE_BITS-1:0] slot_phase_now;
  logic [7:0]            slot_address;
  logic                  slot_valid_key;
  // the row flags are needed only when the strobes are replayed
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  slot_first;
  logic                  slot_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PHASE_BITS-1:0] slot_last_phase;
  logic                  second_half;

  assign slot_last_phase = backward ? PHASE_BITS'(2 * GROUPS - 1) : PHASE_BITS'(GROUPS - 1);

  slot_phase u_slot (
    .clk            (clk),
    .rst            (rst),
    .slot           (slot),
    .slot_key_valid (slot_key_valid),
    .slot_row_end   (slot_row_end),
    .last_phase     (slot_last_phase),
    .active         (slot_active),
    .phase          (slot_phase_now),
    .address        (slot_address),
    .key_valid      (slot_valid_key),
    .row_start      (slot_first),
    .row_end        (slot_last)
  );

  assign second_half = slot_phase_now[PHASE_BITS-1];

  // K reads, and V reads for dO.v
  assign key_request = slot_active & slot_valid_key & ~second_half;
  assign key_group = slot_phase_now[GROUP_INDEX_BITS-1:0];
  assign key_address = slot_address;

  // score array tags, aligned with the read data
  logic [3:0] score_tags;

  assign score_tags[3] = slot_active;
  assign score_tags[2] = slot_phase_now[GROUP_INDEX_BITS-1:0] == '0;
  assign score_tags[1] = &slot_phase_now[GROUP_INDEX_BITS-1:0];
  assign score_tags[0] = second_half;

  delay_line #(
    .WIDTH (4),
    .DEPTH (QUERY_DELAY)
  ) u_score_tags (
    .clk (clk),
    .rst (rst),
    .in  (score_tags),
    .out ({score_valid, score_first, score_last, score_gradient})
  );

  // strobes replayed when p is ready
  logic [2:0] replay;

  delay_line #(
    .WIDTH (3),
    .DEPTH (VALUE_DELAY)
  ) u_replay (
    .clk (clk),
    .rst (rst),
    .in  ({slot, slot_key_valid, slot_row_end}),
    .out (replay)
  );

  // forward V reads and weighted-sum tags
  logic                  weight_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PHASE_BITS-1:0] weight_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]            weight_address;
  logic                  weight_key_valid;
  logic                  weight_first;
  logic                  weight_last;

  slot_phase u_weight (
    .clk            (clk),
    .rst            (rst),
    .slot           (replay[2] & ~backward),
    .slot_key_valid (replay[1]),
    .slot_row_end   (replay[0]),
    .last_phase     (PHASE_BITS'(GROUPS - 1)),
    .active         (weight_active),
    .phase          (weight_phase),
    .address        (weight_address),
    .key_valid      (weight_key_valid),
    .row_start      (weight_first),
    .row_end        (weight_last)
  );

  always_comb begin
    if (backward) begin
      value_request = slot_active & slot_valid_key & second_half;
      value_group = slot_phase_now[GROUP_INDEX_BITS-1:0];
      value_address = slot_address;
    end else begin
      value_request = weight_active & weight_key_valid;
      value_group = weight_phase[GROUP_INDEX_BITS-1:0];
      value_address = weight_address;
    end
  end

  delay_line #(
    .WIDTH (GROUP_INDEX_BITS + 4),
    .DEPTH (QUERY_DELAY)
  ) u_accum_tags (
    .clk (clk),
    .rst (rst),
    .in  ({weight_active, weight_phase[GROUP_INDEX_BITS-1:0], weight_first, weight_last, weight_key_valid}),
    .out ({accum_valid, accum_group, accum_first, accum_last, accum_key_valid})
  );

  // gradient start
  logic [1:0] start_tags;

  delay_line #(
    .WIDTH (2),
    .DEPTH (START_DELAY)
  ) u_start (
    .clk (clk),
    .rst (rst),
    .in  ({replay[2] & backward, replay[1]}),
    .out (start_tags)
  );

  assign grad_start = start_tags[1];
  assign grad_key_valid = start_tags[0];

endmodule
