// Load stream driver and ld_ready monitor
class attn_load_driver;

  virtual attn_port_if port;
  realtime period;

  // test controls
  bit checking;
  int gap_percent;

  logic [2:0] last_kind;
  logic [9:0] last_index;
  bit last_pass_valid;
  longint last_accept_cycle = -10;
  longint accepted_beats;
  longint dropped_rows;

  typedef struct {
    logic [2:0] kind;
    logic [9:0] index;
    longint taken;
  } taken_t;

  taken_t history[$];

  function new(virtual attn_port_if port, realtime period);
    this.port = port;
    this.period = period;
    port.ld_valid = 1'b0;
    port.ld_data = '0;
    port.ld_kind = '0;
    port.ld_index = '0;
  endfunction

  // A quarter period after the falling edge: the bench never changes an input
  // in the same time step as a clock edge, where the simulator can miss it.
  task tick();
    @(negedge port.clk);
    #(period / 4.0);
  endtask

  // bookkeeping after the rising edge that took a beat
  function void taken(logic [2:0] kind, logic [9:0] index, logic [511:0] data);
    port.ld_valid = 1'b0;
    last_kind = kind;
    last_index = index;
    last_accept_cycle = cycle;
    accepted_beats++;
    if ((kind == 3'd2 || kind == 3'd3) && index >= 128) begin
      dropped_rows++;
    end
    history.push_back('{kind, index, cycle});
    if (history.size() > 64) begin
      void'(history.pop_front());
    end
    last_pass_valid = attn_scoreboard::accept(kind, index, data);
  endfunction

  // one beat, returns after the rising edge that takes it
  task send(logic [2:0] kind, logic [9:0] index, logic [511:0] data);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      tick();
    end
    tick();
    port.ld_valid = 1'b1;
    port.ld_kind = kind;
    port.ld_index = index;
    port.ld_data = data;
    while (pins.ld_ready !== 1'b1) begin
      tick();
    end
    @(posedge port.clk);
    #(period / 8.0);
    taken(kind, index, data);
  endtask

  // a beat put on the stream now, taken later by take_offer
  function void offer(logic [2:0] kind, logic [9:0] index, logic [511:0] data);
    port.ld_valid = 1'b1;
    port.ld_kind = kind;
    port.ld_index = index;
    port.ld_data = data;
  endfunction

  task take_offer(logic [2:0] kind, logic [9:0] index, logic [511:0] data);
    while (pins.ld_ready !== 1'b1) begin
      tick();
    end
    @(posedge port.clk);
    #(period / 8.0);
    taken(kind, index, data);
  endtask

  task send_pass(int keys, int rows, bit backward, int head);
    send(3'd4, 10'd0, pass_command(keys, rows, backward, head));
  endtask

  // a core reset may drop loads that were taken but not yet written
  function void forget_recent(int cycles);
    foreach (history[i]) begin
      if (cycle - history[i].taken <= cycles) begin
        case (history[i].kind)
          3'd0: key_known[history[i].index] = 1'b0;
          3'd1: value_known[history[i].index] = 1'b0;
          3'd2: begin
            if (history[i].index < 128) begin
              query_known[history[i].index[6:0]] = 1'b0;
            end
          end
          3'd3: begin
            if (history[i].index < 128) begin
              gradient_known[history[i].index[6:0]] = 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  endfunction

  // until the last beat of the running pass has left and ld_ready is back
  task wait_idle(longint limit = 200000);
    longint start;
    start = cycle;
    forever begin
      tick();
      if (pins.ld_ready === 1'b1 && expected.size() == 0) begin
        break;
      end
      if (cycle - start > limit) begin
        error($sformatf("load stream not ready %0d cycles on (%0d beats still owed)", limit, expected.size()));
        break;
      end
    end
  endtask

  // ld_ready rules, half a cycle after each edge
  task monitor();
    forever begin
      tick();
      if (checking && port.rst_n === 1'b1) begin
        if (pins.ld_ready !== 1'b0 && pins.ld_ready !== 1'b1) begin
          error($sformatf("ld_ready is %b", pins.ld_ready));
        end
        if (cycle == last_accept_cycle && (last_kind == 3'd2 || last_kind == 3'd3) && last_index < 128 && pins.ld_ready !== 1'b0) begin
          error("ld_ready high in the cycle after a Q or dO beat");
        end
        // A row of 128 or more is dropped with no store write behind it. No
        // run sends one while a BIST request could be pending.
        if (cycle == last_accept_cycle && (last_kind == 3'd2 || last_kind == 3'd3) && last_index >= 128 && pins.ld_ready !== 1'b1) begin
          error($sformatf("ld_ready low in the cycle after a dropped beat of kind %0d, row %0d", last_kind, last_index));
        end
        if (cycle == last_accept_cycle && last_kind == 3'd4 && last_pass_valid && pins.ld_ready !== 1'b0) begin
          error("ld_ready high in the cycle after a pass command");
        end
        if (pins.ld_ready === 1'b1 && expected.size() > 0) begin
          error($sformatf("ld_ready high with %0d beats of the pass still to send", expected.size()));
        end
      end
    end
  endtask

endclass
