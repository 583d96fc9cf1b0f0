// Matrix-engine side of the link: input FIFO, credit return and beat monitor
class attn_link_partner;

  localparam int DEPTH = 16;
  localparam int RETURN_DELAY = 3;

  virtual attn_port_if port;
  realtime period;

  // test controls; rogue credits are sent while the partner is in reset, and
  // early ones after its reset until it has seen me_open high
  bit withhold;
  int return_percent = 100;
  int drain_percent = 100;
  bit checking;
  bit rogue;
  bit early;

  int fifo_count;
  int credits_owed;
  int credits_free;
  bit opened;
  longint return_at[$];
  longint beats_seen;

  // A core reset shorter than a cycle can fall between two samples, so its
  // falling edge is latched to clear the partner at the next one.
  bit reset_pulse;

  function new(virtual attn_port_if port, realtime period);
    this.port = port;
    this.period = period;
    port.me_credit = 1'b0;
  endfunction

  // The partner samples and drives a quarter period after the rising edge, so
  // its credit is stable well before the engine samples it.
  task run();
    fork
      forever begin
        @(negedge port.partner_rst_n);
        reset_pulse = 1'b1;
      end
    join_none
    forever begin
      @(posedge port.clk);
      #(period / 4.0);
      step();
    end
  endtask

  function void step();
    if (port.partner_rst_n !== 1'b1 || reset_pulse) begin
      reset_pulse = 1'b0;
      fifo_count = 0;
      credits_owed = 0;
      credits_free = 0;
      opened = 1'b0;
      return_at.delete();
      port.me_credit = rogue;
      return;
    end

    // beat arrival
    if (pins.me_valid === 1'b1) begin
      beats_seen++;
      if (credits_owed == 0) begin
        error("link beat sent with no credit outstanding");
      end else begin
        credits_owed--;
      end
      if (fifo_count == DEPTH) begin
        error("link partner FIFO overflow");
      end else begin
        fifo_count++;
      end
      if (checking) begin
        attn_scoreboard::check_beat(pins.me_tag, pins.me_data);
      end
    end else if (pins.me_valid !== 1'b0 && checking) begin
      error($sformatf("me_valid is %b", pins.me_valid));
    end

    // consumer
    if (fifo_count > 0 && $urandom_range(99) < drain_percent) begin
      fifo_count--;
      return_at.push_back(cycle + RETURN_DELAY);
    end
    while (return_at.size() > 0 && return_at[0] <= cycle) begin
      void'(return_at.pop_front());
      credits_free++;
    end

    // free entries go back as credits once the engine is open
    if (!opened && pins.me_open === 1'b1) begin
      opened = 1'b1;
      credits_free = DEPTH - fifo_count;
    end
    if (!opened) begin
      port.me_credit = early;
    end else if (credits_free > 0 && !withhold && $urandom_range(99) < return_percent) begin
      port.me_credit = 1'b1;
      credits_free--;
      credits_owed++;
    end else begin
      port.me_credit = 1'b0;
    end
  endfunction

endclass
