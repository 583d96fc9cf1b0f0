// IEEE 1149.1 host: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
class attn_tap_host;

  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_REQUEST = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A77_E001;
  localparam realtime TCK_PERIOD = 20.0;

  virtual attn_port_if port;

  bit checking;
  tap_state_t state;
  longint update_dr_cycle;

  function new(virtual attn_port_if port);
    this.port = port;
    port.tap_tms = 1'b1;
    port.tap_tdi = 1'b0;
    state = TEST_LOGIC_RESET;
  endfunction

  function tap_state_t next_state(tap_state_t current, logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // The request changes on the falling edge in Update-DR.
  task watch_update();
    forever begin
      @(negedge port.tck);
      if (port.tap_trst_n === 1'b1 && state == UPDATE_DR) begin
        update_dr_cycle = cycle;
      end
    end
  endtask

  // state tracker, and TDO low outside the shift states
  task monitor();
    fork
      watch_update();
    join_none
    forever begin
      @(posedge port.tck or negedge port.tap_trst_n);
      if (port.tap_trst_n !== 1'b1) begin
        state = TEST_LOGIC_RESET;
      end else begin
        if (checking && state != SHIFT_DR && state != SHIFT_IR && pins.tap_tdo !== 1'b0) begin
          error($sformatf("tap_tdo is %b outside the shift states (state %s)", pins.tap_tdo, state.name()));
        end
        state = next_state(state, port.tap_tms);
      end
    end
  endtask

  // inputs change a quarter period after the falling edge, clear of both edges
  task step(logic tms, logic tdi, output logic tdo);
    @(negedge port.tck);
    #(TCK_PERIOD / 4.0);
    port.tap_tms = tms;
    port.tap_tdi = tdi;
    @(posedge port.tck);
    tdo = pins.tap_tdo;
  endtask

  task idle(int count);
    logic tdo;
    repeat (count) begin
      step(1'b0, 1'b0, tdo);
    end
  endtask

  // five ones reach Test-Logic-Reset from anywhere, then Run-Test/Idle
  task reset_by_tms();
    logic tdo;
    repeat (5) begin
      step(1'b1, 1'b0, tdo);
    end
    step(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle through a shift of length bits and back
  task shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    step(1'b1, 1'b0, tdo);
    if (instruction) begin
      step(1'b1, 1'b0, tdo);
    end
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  task load_instruction(logic [3:0] code);
    logic [63:0] captured;
    shift(1'b1, 4, 64'(code), captured);
    if (checking && captured[1:0] !== 2'b01) begin
      error($sformatf("instruction register captured %b, expected xx01", captured[3:0]));
    end
  endtask

  task read_idcode(output logic [31:0] value);
    logic [63:0] data;
    load_instruction(IDCODE);
    shift(1'b0, 32, 64'd0, data);
    value = data[31:0];
  endtask

  task set_request(bit level);
    logic [63:0] data;
    load_instruction(BIST_REQUEST);
    shift(1'b0, 1, 64'(level), data);
  endtask

  // the request level as captured, then cleared
  task take_request(output logic level);
    logic [63:0] data;
    load_instruction(BIST_REQUEST);
    shift(1'b0, 1, 64'd0, data);
    level = data[0];
  endtask

  // [0] busy, [1] done, [2] pass, [38:3] map; shifted-in ones must change nothing
  task read_status(output logic [38:0] status);
    logic [63:0] data;
    load_instruction(BIST_STATUS);
    shift(1'b0, 39, 64'h7F_FFFF_FFFF, data);
    status = data[38:0];
  endtask

endclass
