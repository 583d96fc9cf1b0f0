// Pass sequencer: rows, slots and query reads for one pass.
//
// A valid pass command starts the settings fetch at once. When the fetch is
// done and the load path is empty, we issue rows 0 to R-1 as back-to-back
// slots, one slot strobe each G cycles forward and 2G backward, and read the
// query group (and backward the dO group) for every cycle of the slot. Keys go
// out in groups of four slots. Before a group we reserve room in the link FIFO
// for the beats it will produce, one per backward group and four for the first
// group of a forward row, and a group waits while the room is taken. The pass
// ends when every reserved beat has left on the link.
module pass_seq
  import attn_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic clk,
  input  logic rst,

  // command in the input register
  input  logic command_valid,
  input  logic [23:0] command,
  input  logic load_empty,
  output logic pass_done,

  // settings fetch
  output logic fetch_start,
  output logic [3:0] fetch_head,
  input  logic fetch_done,

  // pass settings
  output logic cfg_backward,
  output logic [7:0] last_slot,
  output logic pass_start,

  // store reads
  output logic read_valid,
  output logic read_gradient,
  output logic [6:0] read_row,
  output logic [GROUP_INDEX_BITS-1:0] read_group,

  // slot strobes, three cycles behind the reads
  output logic issue_data,
  output logic issue_slot,
  output logic [SLICES-1:0] issue_key_valid,
  output logic issue_row_end,

  // link
  input  logic beat_sent
);

  localparam int CYCLE_BITS = $clog2(2 * GROUPS);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int DRAIN_CYCLES = ELEMENTS;
  localparam int AGE_BITS = $clog2(DRAIN_CYCLES) + 1;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN
  } state_t;

  state_t state;

  // command fields
  logic [10:0] keys;
  logic [7:0] rows;
  logic fetched;

  assign fetch_start = command_valid && state == IDLE;
  assign fetch_head = command[23:20];

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      keys <= command[10:0];
      rows <= command[18:11];
      last_slot <= 8'((command[10:0] - 11'd1) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_backward <= 1'b0;
    end else if (fetch_start) begin
      cfg_backward <= command[19];
    end
  end

  // slot and row position
  logic in_slot;
  logic [CYCLE_BITS-1:0] cycle;
  logic [7:0] slot;
  logic [6:0] row;
  logic [10:0] keys_left;
  logic [AGE_BITS-1:0] row_age;
  logic [COUNT_BITS-1:0] outstanding;

  logic [CYCLE_BITS-1:0] slot_last_cycle;
  logic [2:0] reserve;
  logic room;
  logic row_free;
  logic start;
  logic emit;
  logic [CYCLE_BITS-1:0] now;
  logic slot_end;
  logic row_last_slot;

  assign slot_last_cycle = cfg_backward ? CYCLE_BITS'(2 * GROUPS - 1) : CYCLE_BITS'(GROUPS - 1);
  assign row_last_slot = slot == last_slot;

  // room check at each group of four slots
  always_comb begin
    reserve = '0;
    if (slot[1:0] == 2'd0) begin
      if (cfg_backward) begin
        reserve = 3'd1;
      end else if (slot == '0) begin
        reserve = 3'd4;
      end
    end
  end

  assign room = 32'(outstanding) + 32'(reserve) <= FIFO_DEPTH;

  // A forward row holds the slices for at least the 64 cycles of the drain,
  // or the next row's sums would overwrite the drain register.
  assign row_free = cfg_backward || slot != '0 || row_age[AGE_BITS-1];

  assign start = state == RUN && !in_slot && room && row_free;
  assign emit = start || in_slot;
  assign now = start ? '0 : cycle;
  assign slot_end = emit && now == slot_last_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fetched <= 1'b0;
      in_slot <= 1'b0;
      pass_done <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      pass_start <= 1'b0;
      case (state)
        IDLE: begin
          fetched <= 1'b0;
          if (command_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (fetch_done) begin
            fetched <= 1'b1;
          end
          if ((fetched || fetch_done) && load_empty) begin
            state <= RUN;
            pass_start <= 1'b1;
          end
        end
        RUN: begin
          if (start) begin
            in_slot <= 1'b1;
          end
          if (slot_end) begin
            in_slot <= 1'b0;
            if (row_last_slot && row == 7'(rows - 8'd1)) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (outstanding == '0) begin
            state <= IDLE;
            pass_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      cycle <= '0;
      slot <= '0;
      row <= '0;
      keys_left <= keys;
      row_age <= AGE_BITS'(DRAIN_CYCLES);
    end else if (state == RUN) begin
      if (emit) begin
        cycle <= now + 1'b1;
      end
      if (slot_end) begin
        if (row_last_slot) begin
          slot <= '0;
          row <= row + 1'b1;
          keys_left <= keys;
        end else begin
          slot <= slot + 1'b1;
          keys_left <= keys_left - 11'd4;
        end
      end
      if (start && slot == '0) begin
        row_age <= AGE_BITS'(1);
      end else if (!row_age[AGE_BITS-1]) begin
        row_age <= row_age + 1'b1;
      end
    end
  end

  // beats reserved and not yet sent
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (start ? COUNT_BITS'(reserve) : '0) - COUNT_BITS'(beat_sent);
    end
  end

  // reads
  assign read_valid = emit;
  assign read_gradient = cfg_backward && now >= CYCLE_BITS'(GROUPS);
  assign read_row = row;
  assign read_group = now[GROUP_INDEX_BITS-1:0];

  // strobes, delayed to meet the read data at the row-bus register
  logic [SLICES-1:0] key_valid;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      key_valid[s] = keys_left > 11'(s);
    end
  end

  engine_delay #(
    .WIDTH(3 + SLICES),
    .STAGES(3),
    .RESETTABLE(1'b1)
  ) u_issue_delay (
    .clk(clk),
    .rst(rst),
    .d({emit, start, row_last_slot, key_valid}),
    .q({issue_data, issue_slot, issue_row_end, issue_key_valid})
  );

endmodule
