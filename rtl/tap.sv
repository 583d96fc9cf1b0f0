// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST registers.
// The state, the instruction and the BIST request are reset directly by
// trst_n, without a release synchronizer, so a TAP reset needs no TCK edge.
// Busy and done arrive through synchronizers on TCK, and pass and the map are
// taken only once done has been seen, because they are still from then on.
module tap
  import attn_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              bist_request,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_pass,
  input  logic [MACROS-1:0] bist_map
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_REQUEST = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A77_E001;
  localparam int STATUS_LENGTH = MACROS + 3;

  state_t state;
  state_t state_next;

  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [STATUS_LENGTH-1:0] dr_shift;
  logic [STATUS_LENGTH-1:0] status;

  logic busy_synced;
  logic done_synced;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and the request change on the falling edge in the update
  // states and in Test-Logic-Reset, as the standard has it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST status
  cdc_sync u_busy_sync (
    .clk (tck),
    .rst (~trst_n),
    .d   (bist_busy),
    .q   (busy_synced)
  );

  cdc_sync u_done_sync (
    .clk (tck),
    .rst (~trst_n),
    .d   (bist_done),
    .q   (done_synced)
  );

  assign status = {bist_map & {MACROS{done_synced}}, bist_pass & done_synced, done_synced, busy_synced};

  // data registers, sharing one shift register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       dr_shift <= {{(STATUS_LENGTH - 32){1'b0}}, IDCODE_VALUE};
        INSTRUCTION_BIST_REQUEST: dr_shift <= {{(STATUS_LENGTH - 1){1'b0}}, bist_request};
        INSTRUCTION_BIST_STATUS:  dr_shift <= status;
        default:                  dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[STATUS_LENGTH-1:1]};
      case (instruction)
        INSTRUCTION_IDCODE:      dr_shift[31] <= tdi;
        INSTRUCTION_BIST_STATUS: dr_shift[STATUS_LENGTH-1] <= tdi;
        default:                 dr_shift[0] <= tdi;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == INSTRUCTION_BIST_REQUEST)) begin
      bist_request <= dr_shift[0];
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
