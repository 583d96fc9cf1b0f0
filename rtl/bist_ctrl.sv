// March C- controller for all 36 collars.
// A rising edge of the synchronized request makes a test pending and holds
// the loads off. Once the load path is empty we clear the collars and issue
// one operation a cycle to all of them at once, wait for the last compare to
// come back, and latch done, pass and the failure map. A falling edge cancels
// a pending test or aborts a running one.
module bist_ctrl
  import attn_pkg::*;
#(
  // The last read's result is back after at most twelve cycles: four register
  // stages out to the slices, four inside the collar and four on the way back.
  // DRAIN_CYCLES - 1 must cover that, so 16 leaves three cycles of margin.
  parameter int DRAIN_CYCLES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              request,
  input  logic              load_idle,
  output logic              hold_loads,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [MACROS-1:0] map,
  output logic              collar_mode,
  output logic              collar_valid,
  output logic              collar_write,
  output logic [7:0]        collar_address,
  output logic              collar_background,
  output logic              collar_clear,
  input  logic [MACROS-1:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    RUN,
    DRAIN,
    FLUSH
  } state_t;

  localparam int LAST_ELEMENT = 5;

  state_t     state;
  logic       request_synced;
  logic       request_previous;
  logic       request_rise;
  logic       request_fall;
  logic       pending_settled;

  logic [2:0] element;
  logic       second;
  logic [7:0] step;
  logic [$clog2(DRAIN_CYCLES)-1:0] wait_count;
  logic       wait_over;

  logic       start;
  logic       issue;
  logic       abort;
  logic       finish;

  logic       op_write;
  logic       op_background;
  logic       op_down;
  logic       single_op;
  logic       last_op;

  // request edges
  // Both the synchronizer and the previous value start at one, so a request
  // still set across a core reset shows no edge.
  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_synced;
    end
  end

  assign request_rise = request_synced & ~request_previous;
  assign request_fall = ~request_synced & request_previous;

  // March C- operation table
  // element 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0)
  always_comb begin
    single_op = (element == 3'd0) | (element == 3'd5);
    op_down = (element == 3'd3) | (element == 3'd4);
    op_write = (element == 3'd0) | second;
    case (element)
      3'd1: op_background = second;
      3'd2: op_background = ~second;
      3'd3: op_background = second;
      3'd4: op_background = ~second;
      default: op_background = 1'b0;
    endcase
  end

  assign last_op = (element == 3'(LAST_ELEMENT)) & (step == 8'hff);
  assign wait_over = wait_count == ($clog2(DRAIN_CYCLES))'(DRAIN_CYCLES - 1);

  // sequence
  assign start = (state == PENDING) & ~request_fall & pending_settled & load_idle;
  assign issue = (state == RUN) & ~request_fall;
  assign abort = ((state == RUN) | (state == DRAIN)) & request_fall;
  assign finish = (state == DRAIN) & ~request_fall & wait_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pending_settled <= 1'b0;
      hold_loads <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      collar_mode <= 1'b0;
      collar_valid <= 1'b0;
      collar_clear <= 1'b0;
    end else begin
      pending_settled <= state == PENDING;
      collar_valid <= issue;
      collar_clear <= start;
      case (state)
        IDLE: begin
          if (request_rise) begin
            hold_loads <= 1'b1;
            state <= PENDING;
          end
        end

        // The first pending cycle is skipped, because a beat may still be
        // taken in it before ld_ready has fallen.
        PENDING: begin
          if (request_fall) begin
            hold_loads <= 1'b0;
            state <= IDLE;
          end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            collar_mode <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          if (abort) begin
            busy <= 1'b0;
            collar_mode <= 1'b0;
            state <= FLUSH;
          end else if (last_op) begin
            state <= DRAIN;
          end
        end

        // The collars leave BIST mode right behind the last operation, and
        // the loads stay held until that has reached every collar.
        DRAIN: begin
          collar_mode <= 1'b0;
          if (abort) begin
            busy <= 1'b0;
            state <= FLUSH;
          end else if (finish) begin
            busy <= 1'b0;
            done <= 1'b1;
            hold_loads <= 1'b0;
            state <= IDLE;
          end
        end

        // After an abort the loads stay held until the collars are out of
        // BIST mode. A request that rose again meanwhile is pending.
        FLUSH: begin
          if (wait_over) begin
            if (request_synced) begin
              state <= PENDING;
            end else begin
              hold_loads <= 1'b0;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // wait counter for the drain and the flush
  // An abort in the drain keeps counting, because the collars have been out
  // of BIST mode since the drain began.
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      wait_count <= '0;
    end else if ((state == DRAIN) | (state == FLUSH)) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // address and element counters
  always_ff @(posedge clk) begin
    if (start) begin
      element <= '0;
      second <= 1'b0;
      step <= '0;
    end else if (issue) begin
      if (single_op | second) begin
        step <= step + 8'd1;
      end
      if (!single_op) begin
        second <= ~second;
      end
      if ((single_op | second) & (step == 8'hff)) begin
        element <= element + 3'd1;
      end
    end
  end

  // operation to the collars
  always_ff @(posedge clk) begin
    if (issue) begin
      collar_write <= op_write;
      collar_background <= op_background;
      collar_address <= op_down ? ~step : step;
    end
  end

  // Pass and map have no reset and change only as done rises. The TAP reads
  // them only while its copy of done is high, so a core reset, which clears
  // done alone, can never show it a map in motion.
  always_ff @(posedge clk) begin
    if (finish) begin
      pass <= ~|fail;
      map <= fail;
    end
  end

endmodule
