// Load stream input and the row bus to the slices.
//
// Every accepted beat is held for at least one cycle in the input register,
// and a Q or dO beat for two, while the query store writes its two halves.
// K and V rows go onto the row bus for the slice that holds the key. During a
// pass the same row-bus register carries the query and dO groups and the slot
// strobes, so the slices see loads and pass traffic in the order they were
// issued.
module load_unit
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  // load stream
  input  logic ld_valid,
  output logic ld_ready,
  input  logic [511:0] ld_data,
  input  logic [2:0] ld_kind,
  input  logic [9:0] ld_index,

  // accepted beat
  output logic beat_valid,
  output logic [2:0] beat_kind,
  output logic [6:0] beat_row,
  output logic [511:0] beat_data,

  // interlocks
  input  logic store_busy,
  input  logic pass_done,
  input  logic hold_loads,
  output logic command_valid,
  output logic pass_pending,
  output logic load_empty,
  output logic load_idle,

  // pass traffic, lined up with the store's read data
  input  logic issue_data,
  input  logic issue_slot,
  input  logic [SLICES-1:0] issue_key_valid,
  input  logic issue_row_end,
  input  logic [GROUP_BITS-1:0] group_data,

  // row bus
  output logic [SLICES-1:0] rb_load,
  output logic rb_store,
  output logic [7:0] rb_addr,
  output logic [511:0] rb_data,
  output logic rb_slot,
  output logic [SLICES-1:0] rb_key_valid,
  output logic rb_row_end
);

  logic ready;
  logic accept;
  logic query_kind;
  logic query_beat;
  logic command_ok;
  logic pass_pending_next;

  // pass command check
  logic [10:0] command_keys;
  logic [7:0] command_rows;

  assign command_keys = ld_data[10:0];
  assign command_rows = ld_data[18:11];
  assign command_ok = ld_kind == KIND_PASS && command_keys != '0 && command_keys <= 11'(KEYS_MAX) && command_rows != '0 && command_rows <= 8'(ROWS_MAX);

  // The ready register is cleared synchronously, so we also mask it with the
  // asynchronously asserted reset to refuse a beat in the cycle reset arrives.
  assign ld_ready = ready && !rst;
  assign accept = ld_valid && ld_ready;
  assign query_kind = ld_kind == KIND_QUERY || ld_kind == KIND_GRADIENT;

  // A Q or dO row at 128 or above is dropped like a reserved kind, so it
  // neither writes the store nor holds ld_ready low for a second cycle.
  assign query_beat = query_kind && ld_index[9:7] == '0;

  always_comb begin
    pass_pending_next = pass_pending;
    if (pass_done) begin
      pass_pending_next = 1'b0;
    end
    if (accept && command_ok) begin
      pass_pending_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      pass_pending <= 1'b0;
    end else begin
      ready <= !hold_loads && !pass_pending_next && !(accept && query_beat);
      pass_pending <= pass_pending_next;
    end
  end

  // input register
  logic input_clk;

  cg_cell u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_mode),
    .gated_clk(input_clk)
  );

  logic [9:0] beat_index;

  always_ff @(posedge input_clk) begin
    beat_data <= ld_data;
    beat_kind <= ld_kind;
    beat_index <= ld_index;
  end

  assign beat_row = beat_index[6:0];

  // Reserved kinds, rows out of range and out-of-range commands are taken and
  // dropped here.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept && (ld_kind <= KIND_VALUE || query_beat || command_ok);
    end
  end

  assign command_valid = beat_valid && beat_kind == KIND_PASS;

  // row bus
  logic key_beat;
  logic [SLICES-1:0] load_next;

  assign key_beat = beat_valid && (beat_kind == KIND_KEY || beat_kind == KIND_VALUE);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      load_next[s] = key_beat && beat_index[1:0] == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_load <= '0;
      rb_slot <= 1'b0;
    end else begin
      rb_load <= load_next;
      rb_slot <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    rb_key_valid <= issue_key_valid;
    rb_row_end <= issue_row_end;
    if (key_beat) begin
      rb_store <= beat_kind == KIND_VALUE;
      rb_addr <= beat_index[9:2];
    end
  end

  // The wide row-bus data is clocked only when it changes: the low part for
  // loads and pass groups, the high part for loads alone.
  logic group_clk;
  logic upper_clk;

  cg_cell u_group_gate (
    .clk(clk),
    .enable(key_beat || issue_data),
    .test_enable(scan_mode),
    .gated_clk(group_clk)
  );

  cg_cell u_upper_gate (
    .clk(clk),
    .enable(key_beat),
    .test_enable(scan_mode),
    .gated_clk(upper_clk)
  );

  logic [GROUP_BITS-1:0] rb_group;
  logic [511-GROUP_BITS:0] rb_upper;

  always_ff @(posedge group_clk) begin
    rb_group <= issue_data ? group_data : beat_data[GROUP_BITS-1:0];
  end

  always_ff @(posedge upper_clk) begin
    rb_upper <= beat_data[511:GROUP_BITS];
  end

  assign rb_data = {rb_upper, rb_group};

  // load path state
  logic load_beat;

  assign load_beat = beat_valid && beat_kind != KIND_PASS;
  assign load_empty = !load_beat && !store_busy && rb_load == '0;

  // BIST may start only when no beat can arrive and every accepted one is
  // written. The collar bus that follows takes longer than a slice's own
  // write, so a row on the row bus has reached its macro before the first
  // BIST operation does.
  assign load_idle = !ready && !beat_valid && !pass_pending && !store_busy && rb_load == '0;

endmodule
