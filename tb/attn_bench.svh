// Stimulus helpers, reset sequences and the core reset monitor
class attn_bench;

  localparam realtime RING_PERIOD = 4.0;
  localparam realtime TCK_PERIOD = 20.0;

  virtual attn_port_if port;
  realtime period;

  attn_load_driver load;
  attn_link_partner partner;
  attn_ring_host ring;
  attn_tap_host tap;

  longint release_cycle = -1;
  bit reset_seen;
  bit open_checked = 1'b1;
  bit stalling;

  function new(virtual attn_port_if port, realtime period);
    this.port = port;
    this.period = period;
    load = new(port, period);
    partner = new(port, period);
    ring = new(port);
    tap = new(port);
  endfunction

  task start_monitors();
    fork
      load.monitor();
      partner.run();
      ring.run();
      tap.monitor();
      reset_monitor();
    join_none
  endtask

  // core reset rules and the rise of me_open
  task reset_monitor();
    forever begin
      tick();
      if (port.rst_n !== 1'b1) begin
        if (reset_seen) begin
          if (pins.ld_ready !== 1'b0) begin
            error("ld_ready high in core reset");
          end
          if (pins.me_valid !== 1'b0) begin
            error("me_valid high in core reset");
          end
          if (pins.me_open !== 1'b0) begin
            error("me_open high in core reset");
          end
        end
        reset_seen = 1'b1;
        open_checked = 1'b0;
      end else begin
        reset_seen = 1'b0;
        // edge n is the n-th rising clk edge with rst_n high
        if (!open_checked && release_cycle >= 0) begin
          if (cycle - release_cycle < 3 && pins.me_open !== 1'b0) begin
            error($sformatf("me_open high after edge %0d of the release, expected from edge 3", cycle - release_cycle));
          end
          if (cycle - release_cycle >= 3) begin
            open_checked = 1'b1;
            if (pins.me_open !== 1'b1) begin
              error("me_open still low after edge 3 of the release");
            end
          end
        end else if (open_checked && release_cycle >= 0 && pins.me_open !== 1'b1) begin
          error($sformatf("me_open is %b outside core reset", pins.me_open));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // stimulus

  function logic [7:0] random_e4m3(int low, int high);
    logic [7:0] code;
    code[7] = 1'($urandom_range(1));
    code[6:3] = 4'($urandom_range(high, low));
    code[2:0] = 3'($urandom_range(7));
    if (code[6:0] == 7'h7F) begin
      code[2:0] = 3'd6;
    end
    return code;
  endfunction

  function logic [7:0] random_e5m2(int low, int high);
    logic [7:0] code;
    code[7] = 1'($urandom_range(1));
    code[6:2] = 5'($urandom_range(high, low));
    code[1:0] = 2'($urandom_range(3));
    if (code[6:2] == 5'd31) begin
      code[6:2] = 5'd30;
    end
    return code;
  endfunction

  // exponent fields from low to high, with a few zeros
  function logic [511:0] random_row(bit gradient, int low, int high);
    logic [511:0] row;
    for (int i = 0; i < 64; i++) begin
      if ($urandom_range(15) == 0) begin
        row[8 * i +: 8] = 8'($urandom_range(1)) << 7;
      end else if (gradient) begin
        row[8 * i +: 8] = random_e5m2(low, high);
      end else begin
        row[8 * i +: 8] = random_e4m3(low, high);
      end
    end
    return row;
  endfunction

  task load_keys(int first, int count, int low = 2, int high = 8);
    for (int k = first; k < first + count; k++) begin
      load.send(3'd0, 10'(k), random_row(1'b0, low, high));
    end
    for (int k = first; k < first + count; k++) begin
      load.send(3'd1, 10'(k), random_row(1'b0, 0, 14));
    end
  endtask

  // Sometimes follows row r with a beat of the same kind at row r + 128m,
  // which must be dropped. Release 1.0 wrote it over row r.
  task send_stray(logic [2:0] kind, int r, int low, int high, int percent);
    if ($urandom_range(99) < percent) begin
      load.send(kind, 10'(r + 128 * int'($urandom_range(7, 1))), random_row(kind == 3'd3, low, high));
    end
  endtask

  task load_rows(int first, int count, int low = 2, int high = 8, int stray_percent = 0);
    for (int r = first; r < first + count; r++) begin
      load.send(3'd2, 10'(r), random_row(1'b0, low, high));
      if (stray_percent > 0) begin
        send_stray(3'd2, r, low, high, stray_percent);
      end
      load.send(3'd3, 10'(r), random_row(1'b1, 8, 22));
      if (stray_percent > 0) begin
        send_stray(3'd3, r, 8, 22, stray_percent);
      end
    end
  endtask

  task run_pass(int keys, int rows, bit backward, int head);
    load.send_pass(keys, rows, backward, head);
    load.wait_idle();
  endtask

  task tick();
    load.tick();
  endtask

  task wait_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  // random point of the next clk cycle, at least 15% of a period from every edge
  task clear_of_edges();
    int percent;
    percent = int'($urandom_range(40, 15));
    if ($urandom_range(1)) begin
      percent = percent + 45;
    end
    @(posedge port.clk);
    #(period * real'(percent) / 100.0);
  endtask

  // random point inside the current clk cycle, clear of both edges
  task wait_fraction();
    int percent;
    percent = int'($urandom_range(95, 5));
    if (percent >= 20 && percent <= 30) begin
      percent = percent + 20;
    end
    if (percent >= 70 && percent <= 80) begin
      percent = percent - 20;
    end
    #(period * real'(percent) / 100.0 + 0.003);
  endtask

  function void set_checking(bit on);
    load.checking = on;
    partner.checking = on;
    ring.checking = on;
    tap.checking = on;
  endfunction

  // power-on: every domain in reset, then released
  task start_up();
    port.scan_mode = 1'b0;
    port.scan_en = 1'b0;
    port.scan_in = '0;
    port.rst_n = 1'b0;
    port.partner_rst_n = 1'b0;
    port.ring_rst_n = 1'b0;
    port.tap_trst_n = 1'b0;
    reset_registers();
    forget_memories();
    start_monitors();
    wait_cycles(20);
    port.ring_rst_n = 1'b1;
    port.tap_trst_n = 1'b1;
    clear_of_edges();
    port.rst_n = 1'b1;
    port.partner_rst_n = 1'b1;
    release_cycle = cycle;
    repeat (8) begin
      ring.tick();
    end
    set_checking(1'b1);
    tap.reset_by_tms();
  endtask

  // Both ends of the link go into reset together.
  task core_reset(int hold = 8);
    wait_fraction();
    port.rst_n = 1'b0;
    port.partner_rst_n = 1'b0;
    expected.delete();
    load.forget_recent(16);
    wait_cycles(hold);
    clear_of_edges();
    port.rst_n = 1'b1;
    port.partner_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // core reset with a stale K beat held through it and a fresh one offered
  // from the release on; the partner may leave reset before (negative offset)
  // or after the core, and with early set it sends credits until it sees
  // me_open high, which the engine must ignore
  task core_reset_with_access(int partner_offset, int stale_key, int fresh_key, bit early = 1'b0);
    logic [511:0] stale;
    logic [511:0] fresh;
    stale = random_row(1'b0, 2, 8);
    fresh = random_row(1'b0, 2, 8);
    wait_fraction();
    port.rst_n = 1'b0;
    port.partner_rst_n = 1'b0;
    expected.delete();
    load.forget_recent(16);
    tick();
    load.offer(3'd0, 10'(stale_key), stale);
    partner.rogue = 1'b1;
    wait_cycles(5);
    partner.rogue = 1'b0;
    wait_cycles(1);
    partner.early = early;
    if (partner_offset < 0) begin
      #(period / 8.0);
      port.partner_rst_n = 1'b1;
      wait_cycles(-partner_offset);
    end
    load.offer(3'd0, 10'(fresh_key), fresh);
    clear_of_edges();
    port.rst_n = 1'b1;
    release_cycle = cycle;
    if (partner_offset >= 0) begin
      fork
        begin
          if (partner_offset > 0) begin
            wait_cycles(partner_offset);
            #(period / 8.0);
          end
          port.partner_rst_n = 1'b1;
        end
      join_none
    end
    load.take_offer(3'd0, 10'(fresh_key), fresh);
    wait_cycles(4);
    partner.early = 1'b0;
  endtask

  // Reads wait in the ring host across the release, so that packets are
  // offered at the first edges after it.
  task ring_reset(int hold = 4);
    int id;
    ring.tick();
    #(RING_PERIOD * real'($urandom_range(90, 10)) / 100.0);
    port.ring_rst_n = 1'b0;
    repeat (hold) begin
      ring.tick();
    end
    for (int i = 0; i < 6; i++) begin
      id = ring.post(ring.packet(2'd2, 0, (i % 2) ? 8'h01 : 8'h10 + int'($urandom_range(15)), 32'd0));
    end
    @(posedge port.ring_clk);
    #(RING_PERIOD * real'($urandom_range(85, 15)) / 100.0);
    port.ring_rst_n = 1'b1;
  endtask

  task tap_reset(realtime hold = 30.0);
    #(TCK_PERIOD * real'($urandom_range(90, 10)) / 100.0 + 0.003);
    port.tap_trst_n = 1'b0;
    #(hold);
    port.tap_trst_n = 1'b1;
  endtask

  // tap_trst_n pulse that ends just after a rising TCK edge
  task tap_reset_at_edge();
    @(posedge port.tck);
    #(TCK_PERIOD / 4.0);
    port.tap_trst_n = 1'b0;
    #(TCK_PERIOD / 2.0);
    @(posedge port.tck);
    #(TCK_PERIOD / 8.0);
    port.tap_trst_n = 1'b1;
  endtask

  `include "attn_runs.svh"
  `include "attn_width_review.svh"

endclass
