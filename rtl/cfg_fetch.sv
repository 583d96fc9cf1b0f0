// Core half of the pass fetch.
// A start raises the request toward the ring with the head held beside it.
// When the acknowledge arrives through its synchronizer we copy the scale and
// bias, drop the request and pulse done. A new request waits until the
// acknowledge has been seen low again.
module cfg_fetch #(
  parameter int SETTLE_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  head,
  output logic        done,
  output logic [4:0]  pass_scale,
  output logic [15:0] pass_bias,
  output logic        fetch_request,
  output logic [3:0]  fetch_head,
  input  logic        fetch_acknowledge,
  input  logic [20:0] fetch_data
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    REQUEST
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic   settled;

  // The synchronizer starts at one, so after a core reset we wait to see the
  // acknowledge low before the first request.
  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (fetch_acknowledge),
    .q   (acknowledge_synced)
  );

  // A core reset can cut a request short after the ring has sampled it, and
  // the ring then answers it with an acknowledge up to three ring cycles
  // later. We make no request for SETTLE_CYCLES after reset, so that such an
  // answer has come and gone, and its data, taken for another head, is never
  // used. At 250 MHz on the ring it is over within 16 core cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled <= settle_count == ($clog2(SETTLE_CYCLES))'(SETTLE_CYCLES - 1);
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fetch_request <= 1'b0;
      fetch_head <= '0;
      done <= 1'b0;
      pass_scale <= '0;
      pass_bias <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            fetch_head <= head;
            state <= ARMED;
          end
        end
        ARMED: begin
          if (settled & ~acknowledge_synced) begin
            fetch_request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            pass_scale <= fetch_data[20:16];
            pass_bias <= fetch_data[15:0];
            fetch_request <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
