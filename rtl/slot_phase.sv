// Phase, slice address and row flags of the slot in progress
module slot_phase
  import attn_pkg::*;
#(
  parameter int PHASE_BITS = GROUP_INDEX_BITS + 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  slot,
  input  logic                  slot_key_valid,
  input  logic                  slot_row_end,
  input  logic [PHASE_BITS-1:0] last_phase,
  output logic                  active,
  output logic [PHASE_BITS-1:0] phase,
  output logic [7:0]            address,
  output logic                  key_valid,
  output logic                  row_start,
  output logic                  row_end
);

  logic                  running;
  logic [PHASE_BITS-1:0] count;
  logic [7:0]            address_q;
  logic                  key_valid_q;
  logic                  row_start_q;
  logic                  row_end_q;
  logic                  restart;

  // A strobe always begins a new slot, so the phase follows the top exactly.
  assign active = slot | running;
  assign phase = slot ? '0 : count;
  assign address = slot ? (restart ? 8'd0 : address_q + 8'd1) : address_q;
  assign key_valid = slot ? slot_key_valid : key_valid_q;
  assign row_start = slot ? restart : row_start_q;
  assign row_end = slot ? slot_row_end : row_end_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
      restart <= 1'b1;
    end else begin
      running <= active & (phase != last_phase);
      count <= phase + 1'b1;
      if (slot) begin
        restart <= slot_row_end;
      end
    end
  end

  // Reset as well, because the forward follower's tags are read before its
  // first strobe and would carry unknowns into the sums.
  always_ff @(posedge clk) begin
    if (rst) begin
      address_q <= '0;
      key_valid_q <= 1'b0;
      row_start_q <= 1'b0;
      row_end_q <= 1'b0;
    end else if (slot) begin
      address_q <= address;
      key_valid_q <= slot_key_valid;
      row_start_q <= restart;
      row_end_q <= slot_row_end;
    end
  end

endmodule
