// Runs of the engine testbench, included in the bench class

  // ---------------------------------------------------------------------------
  // workload: full-size forward and backward passes with prompt credits

  task run_workload();
    longint first;
    longint interval;
    longint slowest;

    ring.write_scale(-1);
    ring.write_bias(3, 48);

    // K and V stream at one beat a cycle
    load_keys(0, 1, 2, 8);
    first = load.last_accept_cycle;
    load_keys(1, 1023, 2, 8);
    if (load.last_accept_cycle - first != 2 * 1024 - 2) begin
      error($sformatf("2,046 K and V beats took %0d cycles, expected one a cycle", load.last_accept_cycle - first));
    end

    // Q and dO at one beat every other cycle
    load.send(3'd2, 10'd0, random_row(1'b0, 2, 8));
    first = load.last_accept_cycle;
    load.send(3'd3, 10'd0, random_row(1'b1, 8, 22));
    load_rows(1, 7, 2, 8);
    if (load.last_accept_cycle - first != 2 * 15) begin
      error($sformatf("15 Q and dO beats took %0d cycles, expected two each", load.last_accept_cycle - first));
    end

    // forward
    row_start_cycles.delete();
    run_pass(1024, 8, 1'b0, 3);
    note($sformatf("forward pass: first beat %0d cycles after the command", first_beat_latency));
    slowest = 0;
    for (int r = 1; r + 1 < row_start_cycles.size(); r++) begin
      interval = row_start_cycles[r + 1] - row_start_cycles[r];
      if (interval > slowest) begin
        slowest = interval;
      end
    end
    if (row_start_cycles.size() != 8) begin
      error($sformatf("forward pass gave %0d row starts", row_start_cycles.size()));
    end
    $display("FIGURE fwd_row_cycles %0d", slowest);

    // backward
    row_start_cycles.delete();
    run_pass(1024, 8, 1'b1, 3);
    note($sformatf("backward pass: first beat %0d cycles after the command", first_beat_latency));
    slowest = 0;
    for (int r = 1; r + 1 < row_start_cycles.size(); r++) begin
      interval = row_start_cycles[r + 1] - row_start_cycles[r];
      if (interval > slowest) begin
        slowest = interval;
      end
    end
    if (row_start_cycles.size() != 8) begin
      error($sformatf("backward pass gave %0d row starts", row_start_cycles.size()));
    end
    $display("FIGURE bwd_row_cycles %0d", slowest);
  endtask

  // ---------------------------------------------------------------------------
  // key and row counts

  task run_keys();
    int counts[7] = '{1, 4, 5, 60, 61, 64, 197};
    int head;

    for (int h = 0; h < 16; h++) begin
      ring.write_bias(h, int'($urandom_range(1023)) - 512);
    end
    ring.write_scale(0);
    load_keys(0, 1024);
    load_rows(0, 128);

    // commands out of range and reserved kinds are dropped
    load.send_pass(0, 4, 1'b0, 0);
    load.send_pass(1025, 4, 1'b0, 0);
    load.send_pass(16, 0, 1'b1, 0);
    load.send_pass(16, 129, 1'b1, 0);
    load.send(3'd5, 10'd3, random_row(1'b0, 2, 8));
    load.send(3'd6, 10'd4, random_row(1'b0, 2, 8));
    load.send(3'd7, 10'd5, random_row(1'b0, 2, 8));
    wait_cycles(200);

    // short and odd rows
    foreach (counts[i]) begin
      int rows;
      rows = (counts[i] > 100) ? 3 : 4;
      head = int'($urandom_range(15));
      run_pass(counts[i], rows, 1'b0, head);
      run_pass(counts[i], rows, 1'b1, head);
    end

    // large counts with few rows
    ring.write_scale(-2);
    run_pass(1023, 2, 1'b0, 5);
    run_pass(1023, 2, 1'b1, 6);
    run_pass(1024, 2, 1'b0, 7);
    run_pass(1024, 1, 1'b1, 8);

    // one row and every row
    ring.write_scale(1);
    run_pass(64, 1, 1'b0, 9);
    run_pass(64, 1, 1'b1, 9);
    run_pass(5, 128, 1'b0, 10);
    run_pass(5, 128, 1'b1, 11);
  endtask

  // ---------------------------------------------------------------------------
  // credits withheld mid-row

  task stall_credits();
    while (stalling) begin
      wait_cycles(int'($urandom_range(150, 10)));
      partner.withhold = 1'b1;
      wait_cycles(int'($urandom_range(400, 20)));
      partner.withhold = 1'b0;
    end
    partner.withhold = 1'b0;
  endtask

  task run_credits();
    load_keys(0, 1024);
    load_rows(0, 16);
    ring.write_scale(-1);

    // engine stops at exactly the credits it holds
    partner.drain_percent = 0;
    load.send_pass(4, 8, 1'b0, 0);
    wait_cycles(600);
    if (partner.fifo_count != 16) begin
      error($sformatf("engine sent %0d beats against 16 credits", partner.fifo_count));
    end
    partner.drain_percent = 100;
    load.wait_idle();

    // random withholding and slow return
    partner.return_percent = 30;
    partner.drain_percent = 40;
    stalling = 1'b1;
    fork
      stall_credits();
    join_none
    run_pass(64, 8, 1'b0, 1);
    run_pass(200, 6, 1'b0, 2);
    run_pass(256, 4, 1'b1, 3);
    run_pass(1024, 1, 1'b1, 4);
    run_pass(5, 16, 1'b1, 5);
    stalling = 1'b0;
    wait_cycles(500);

    // a long hold mid-row, then credits trickle back
    load.send_pass(512, 2, 1'b1, 6);
    wait_cycles(700);
    partner.withhold = 1'b1;
    wait_cycles(3000);
    partner.return_percent = 10;
    partner.withhold = 1'b0;
    load.wait_idle();
    partner.return_percent = 100;
    partner.drain_percent = 100;
  endtask

  // ---------------------------------------------------------------------------
  // resets of one domain alone

  task full_credit_check();
    partner.drain_percent = 0;
    load.send_pass(4, 8, 1'b0, 0);
    wait_cycles(600);
    if (partner.fifo_count != 16) begin
      error($sformatf("after reset the engine sent %0d beats against 16 credits", partner.fifo_count));
    end
    partner.drain_percent = 100;
    load.wait_idle();
  endtask

  task run_resets();
    logic [31:0] value;
    logic [63:0] data;
    longint seen;
    longint start;
    int id;

    ring.write_scale(-1);
    ring.write_bias(0, 20);
    ring.write_bias(1, -70);
    load_keys(0, 256);
    load_rows(0, 8);

    // core reset in the middle of a pass, loads offered through it
    load.send_pass(256, 8, 1'b0, 0);
    wait_cycles(700);
    core_reset_with_access(0, 40, 41);
    run_pass(256, 4, 1'b0, 1);
    run_pass(64, 2, 1'b1, 0);

    // core reset in a backward pass, with a pass command in the first cycle
    // that takes one
    load.send_pass(256, 8, 1'b1, 1);
    wait_cycles(900);
    core_reset(3);
    run_pass(256, 2, 1'b0, 0);
    load.send_pass(128, 8, 1'b0, 1);
    wait_cycles(500);
    core_reset(2);
    run_pass(128, 2, 1'b1, 0);

    // core resets of about one cycle in passes of one slot a row, at offsets
    // a few cycles apart, each followed at once by a pass of the same mode
    load_rows(8, 120);
    for (int i = 0; i < 6; i++) begin
      load.send_pass(4, 128, 1'(i % 2), 1);
      wait_cycles(200 + 4 * i);
      core_reset(1);
      run_pass(4, 2, 1'(i % 2), 0);
    end

    // core reset in the middle of a load stream
    fork
      load_keys(0, 128);
      begin
        wait_cycles(90);
        core_reset();
      end
    join
    load_keys(0, 128);
    run_pass(128, 2, 1'b0, 1);

    // partner leaves reset before and after the core, and before the core it
    // sends credits that must be ignored
    core_reset_with_access(-5, 50, 51, 1'b1);
    full_credit_check();
    run_pass(256, 2, 1'b1, 1);
    core_reset_with_access(7, 52, 53);
    full_credit_check();
    run_pass(256, 2, 1'b0, 0);
    core_reset_with_access(1, 54, 55);
    run_pass(64, 2, 1'b0, 0);

    // ring reset under traffic and a running pass
    load.send_pass(256, 6, 1'b0, 1);
    wait_cycles(300);
    for (int i = 0; i < 40; i++) begin
      id = ring.post(ring.packet(2'd2, 0, 8'h00, 32'd0));
    end
    wait_cycles(60);
    ring_reset(6);
    for (int i = 0; i < 12; i++) begin
      id = ring.post(ring.packet(2'd2, 0, 8'h00, 32'd0));
    end
    load.wait_idle();
    ring.drain();
    ring.read(8'h01, value);
    ring.read(8'h11, value);

    // a pass waits for the ring to leave reset
    ring.write_scale(2);
    ring.write_bias(4, 33);
    fork
      ring_reset(600);
      begin
        wait_cycles(200);
        seen = partner.beats_seen;
        load.send_pass(64, 2, 1'b0, 4);
        while (port.ring_rst_n !== 1'b1) begin
          tick();
          if (partner.beats_seen != seen) begin
            error("pass sent beats while the ring was in reset");
            break;
          end
        end
      end
    join
    load.wait_idle();

    // TAP reset in the middle of a shift and of a pass
    load.send_pass(256, 2, 1'b0, 4);
    tap.load_instruction(4'b1111);
    fork
      tap.shift(1'b0, 32, 64'hFFFF_FFFF, data);
      begin
        #(TCK_PERIOD * 12.0);
        @(posedge port.tck);
        #(TCK_PERIOD / 8.0);
        port.tap_trst_n = 1'b0;
        #(TCK_PERIOD * 0.6);
        @(posedge port.tck);
        #(TCK_PERIOD / 8.0);
        port.tap_trst_n = 1'b1;
      end
    join
    // the remaining steps of the cut shift move the TAP out of reset, so start over
    tap_reset_at_edge();
    tap.idle(1);
    tap.shift(1'b0, 32, 64'd0, data);
    if (data[31:0] !== 32'h1A77_E001) begin
      error($sformatf("IDCODE after TAP reset: expected 1a77e001, seen %h", data[31:0]));
    end
    load.wait_idle();
    run_pass(256, 1, 1'b1, 4);

    // STATUS in the first cycles that the node serves after a ring reset,
    // with a pass running and then with BIST running
    load.send_pass(256, 4, 1'b0, 4);
    wait_cycles(300);
    ring_reset_read_status(2'b01);
    load.wait_idle();
    tap.set_request(1'b1);
    start = cycle;
    while (pins.ld_ready === 1'b1 && cycle - start < 200) begin
      tick();
    end
    wait_cycles(600);
    ring_reset_read_status(2'b10);
    while (pins.ld_ready !== 1'b1 && cycle - start < 20000) begin
      tick();
    end
    tap.set_request(1'b0);
    forget_memories();
  endtask

  // A ring reset, then a STATUS read offered at every ring edge from release
  // edge 1 on. The reads at edges 1 and 2 are lost, and the six that the node
  // serves must all show the core's state.
  task ring_reset_read_status(input logic [1:0] want);
    int ids[8];
    logic [47:0] data;
    bit was_lost;
    int served;
    ring.drain();
    ring.tick();
    port.ring_rst_n = 1'b0;
    repeat (4) begin
      ring.tick();
    end
    @(posedge port.ring_clk);
    #(RING_PERIOD / 8.0);
    port.ring_rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      ids[i] = ring.post(ring.packet(2'd2, 0, 8'h02, 32'd0));
    end
    served = 0;
    for (int i = 0; i < 8; i++) begin
      ring.wait_result(ids[i], data, was_lost);
      if (!was_lost) begin
        served++;
        if (data[1:0] !== want) begin
          error($sformatf("STATUS read at ring release edge %0d: expected %0d, seen %h", i + 1, want, data[31:0]));
        end
      end
    end
    if (served != 6) begin
      error($sformatf("%0d of 8 STATUS reads after a ring release were served, expected those from edge 3 on", served));
    end
  endtask

  // ---------------------------------------------------------------------------
  // BIST through the TAP

  // stuck bits in slice 0 K2, slice 1 V1 and the top's dO1
  localparam logic [35:0] FAULT_MAP = (36'd1 << 2) | (36'd1 << 13) | (36'd1 << 35);

  task expect_status(input string when, input bit busy, input bit done, input bit passed, input logic [35:0] map);
    logic [38:0] status;
    tap.read_status(status);
    if (status !== {map, passed, done, busy}) begin
      error($sformatf("BIST status %s: expected busy %b done %b pass %b map %h, seen busy %b done %b pass %b map %h",
                      when, busy, done, passed, map, status[0], status[1], status[2], status[38:3]));
    end
  endtask

  // request raised at Update-DR; returns the cycles until ld_ready is back
  longint bist_request_cycle;

  task run_bist_once(output longint cycles);
    longint start;
    tap.set_request(1'b1);
    start = tap.update_dr_cycle;
    bist_request_cycle = start;
    while (pins.ld_ready === 1'b1) begin
      tick();
      if (cycle - start > 200) begin
        error("BIST request did not lower ld_ready");
        break;
      end
    end
    while (pins.ld_ready !== 1'b1) begin
      tick();
      if (cycle - start > 20000) begin
        error("BIST did not finish");
        break;
      end
    end
    cycles = cycle - start;
    forget_memories();
  endtask

  function void add_fault(string instance_pattern);
    attn_fault_pkg::faults.push_back('{instance_pattern, int'($urandom_range(127)), 1'($urandom_range(1))});
  endfunction

  // each stuck bit must have reached exactly one memory
  function void check_fault_hits();
    if (attn_fault_pkg::hits.size() != attn_fault_pkg::faults.size()) begin
      error($sformatf("%0d stuck bits reached %0d memories", attn_fault_pkg::faults.size(), attn_fault_pkg::hits.size()));
      foreach (attn_fault_pkg::hits[path]) begin
        error($sformatf("stuck bit reached %s", path));
      end
    end
  endfunction

  task expect_ready_stays(input int count);
    repeat (count) begin
      tick();
      if (pins.ld_ready !== 1'b1) begin
        error("ld_ready dropped with no load, pass or BIST asked for");
        break;
      end
    end
  endtask

  task run_bist();
    logic [31:0] idcode;
    logic [31:0] value;
    logic [63:0] data;
    logic [511:0] row;
    longint cycles;
    longint clean_cycles;
    longint ready_cycles;
    longint start;
    logic level;

    // IDCODE after reset and by instruction, BYPASS for the rest
    tap.shift(1'b0, 32, 64'd0, data);
    if (data[31:0] !== 32'h1A77_E001) begin
      error($sformatf("IDCODE selected after reset: expected 1a77e001, seen %h", data[31:0]));
    end
    tap.read_idcode(idcode);
    if (idcode !== 32'h1A77_E001) begin
      error($sformatf("IDCODE: expected 1a77e001, seen %h", idcode));
    end
    for (int i = 0; i < 4; i++) begin
      logic [3:0] code;
      logic [63:0] pattern;
      code = (i == 0) ? 4'b1111 : (i == 1) ? 4'b0000 : (i == 2) ? 4'b0111 : 4'b1010;
      pattern = {$urandom, $urandom};
      tap.load_instruction(code);
      tap.shift(1'b0, 12, pattern, data);
      if (data[11:0] !== {pattern[10:0], 1'b0}) begin
        error($sformatf("BYPASS with instruction %b: shifted %h, seen %h", code, pattern[11:0], data[11:0]));
      end
    end
    expect_status("before any run", 1'b0, 1'b0, 1'b0, '0);

    // clean run, with a load waiting through it
    row = random_row(1'b0, 2, 8);
    fork
      run_bist_once(cycles);
      begin
        while (pins.ld_ready === 1'b1) begin
          tick();
        end
        wait_cycles(300);
        ring.read(8'h02, value);
        if (value[1:0] !== 2'b10) begin
          error($sformatf("STATUS during BIST: expected 2, seen %h", value));
        end
        expect_status("during a run", 1'b1, 1'b0, 1'b0, '0);
        load.send(3'd0, 10'd9, row);
      end
    join
    $display("BIST: clean run ready again after %0d cycles", cycles);
    clean_cycles = cycles;
    if (cycles < 2560) begin
      error($sformatf("BIST took %0d cycles, fewer than its 2,560 operations", cycles));
    end
    if (load.last_accept_cycle < bist_request_cycle + 2560) begin
      error("a load was taken while BIST ran");
    end
    expect_status("after a clean run", 1'b0, 1'b1, 1'b1, '0);
    wait_cycles(20);
    ring.read(8'h02, value);
    if (value !== 32'd0) begin
      error($sformatf("STATUS after BIST: expected 0, seen %h", value));
    end
    tap.set_request(1'b0);
    expect_ready_stays(200);

    // TAP reset with TCK stopped, timed to fall in the drain at the end of a
    // test: the request clears and aborts the test, and IDCODE reads at once
    tap.set_request(1'b1);
    start = tap.update_dr_cycle;
    tck_running = 1'b0;
    while (cycle < start + clean_cycles - 14) begin
      tick();
    end
    if (pins.ld_ready !== 1'b0) begin
      error("bench: BIST not running before its drain");
    end
    fork
      begin
        while (pins.ld_ready !== 1'b1 && cycle - start < 20000) begin
          tick();
        end
        ready_cycles = cycle - start;
      end
      begin
        wait_fraction();
        port.tap_trst_n = 1'b0;
        #(period * 12.0);
        port.tap_trst_n = 1'b1;
        tck_running = 1'b1;
        tap.shift(1'b0, 32, 64'd0, data);
      end
    join
    if (data[31:0] !== 32'h1A77_E001) begin
      error($sformatf("IDCODE at once after a TAP reset with TCK stopped: expected 1a77e001, seen %h", data[31:0]));
    end
    // An abort in the drain releases the loads when a finished test would.
    if (ready_cycles != clean_cycles) begin
      error($sformatf("bench: TAP reset missed the drain, loads released after %0d cycles against %0d", ready_cycles, clean_cycles));
    end
    tap.take_request(level);
    if (level !== 1'b0) begin
      error("BIST request still set after a TAP reset");
    end
    forget_memories();
    expect_status("after a TAP reset in the drain", 1'b0, 1'b0, 1'b0, '0);

    // the next request starts a full test, with stuck bits in three macros
    add_fault("u_slice0.*u_key2.");
    add_fault("u_slice1.*u_value1.");
    add_fault("u_qdo_store.u_gradient1.");
    attn_fault_pkg::enable = 1'b1;
    attn_fault_pkg::hits.delete();
    run_bist_once(cycles);
    attn_fault_pkg::enable = 1'b0;
    check_fault_hits();
    if (cycles > clean_cycles + 2 || cycles < clean_cycles - 2) begin
      error($sformatf("BIST after an abort took %0d cycles, a clean one %0d", cycles, clean_cycles));
    end
    expect_status("with stuck bits in slice 0 K2, slice 1 V1 and dO1", 1'b0, 1'b1, 1'b0, FAULT_MAP);

    // resets after a completed run, request still set: no restart, and a
    // load is taken in the first cycle after each
    load_keys(0, 64);
    load_rows(0, 2);
    wait_cycles(30);
    core_reset_with_access(0, 60, 61);
    expect_ready_stays(3200);
    expect_status("after a core reset", 1'b0, 1'b0, 1'b0, '0);
    run_pass(64, 2, 1'b0, 0);
    tap_reset();
    tick();
    start = cycle;
    row = random_row(1'b0, 2, 8);
    load.offer(3'd0, 10'd62, row);
    load.take_offer(3'd0, 10'd62, row);
    if (load.last_accept_cycle != start + 1) begin
      error($sformatf("load after a TAP reset taken %0d cycles on, expected at the next edge", load.last_accept_cycle - start));
    end
    tap.reset_by_tms();
    expect_ready_stays(3200);
    run_pass(64, 2, 1'b1, 0);

    // request now cleared by the TAP reset: again no restart
    wait_cycles(30);
    core_reset();
    wait_cycles(10);
    expect_ready_stays(3200);
    tap_reset();
    tap.reset_by_tms();
    expect_ready_stays(1000);
    run_pass(64, 2, 1'b0, 0);

    // request during a pass waits for its end, and passes with every word of
    // every memory holding load data, since March C- writes before it reads
    load_keys(0, 1024);
    load_rows(0, 128);
    load.send_pass(256, 4, 1'b0, 0);
    tap.set_request(1'b1);
    start = tap.update_dr_cycle;
    ring.read(8'h02, value);
    if (value[1:0] !== 2'b01) begin
      error($sformatf("STATUS with a pass running and BIST pending: expected 1, seen %h", value));
    end
    load.wait_idle(20000);
    if (cycle - last_beat_cycle < 2560) begin
      error($sformatf("BIST asked for during a pass ended %0d cycles after the pass, so it started before the pass ended", cycle - last_beat_cycle));
    end
    if (cycle - last_beat_cycle > clean_cycles + 4) begin
      error($sformatf("BIST held behind a pass ended %0d cycles after the pass, later than a test from its request (%0d)", cycle - last_beat_cycle, clean_cycles));
    end
    forget_memories();
    expect_status("after a run held behind a pass", 1'b0, 1'b1, 1'b1, '0);

    // TAP reset aborts a running test
    tap.set_request(1'b0);
    tap.set_request(1'b1);
    start = tap.update_dr_cycle;
    wait_cycles(800);
    if (pins.ld_ready !== 1'b0) begin
      error("ld_ready high while BIST runs");
    end
    tap_reset();
    while (pins.ld_ready !== 1'b1 && cycle - start < 20000) begin
      tick();
    end
    if (cycle - start >= 2560) begin
      error($sformatf("TAP reset did not abort BIST (ready after %0d cycles)", cycle - start));
    end
    forget_memories();
    tap.reset_by_tms();
    expect_status("after an aborted run", 1'b0, 1'b0, 1'b0, '0);

    // TAP reset cancels a request held behind a pass
    load_keys(0, 256);
    load_rows(0, 2);
    load.send_pass(256, 2, 1'b1, 0);
    tap.set_request(1'b1);
    if (expected.size() == 0) begin
      error("bench: pass ended before the BIST request");
    end
    tap_reset();
    load.wait_idle();
    expect_ready_stays(3200);
    tap.reset_by_tms();
    run_pass(256, 1, 1'b0, 0);

    // core reset aborts a running test, and the set request does not restart it
    tap.set_request(1'b1);
    wait_cycles(600);
    if (pins.ld_ready !== 1'b0) begin
      error("BIST asked for after a cancelled request did not start");
    end
    core_reset();
    wait_cycles(10);
    expect_ready_stays(3200);
    forget_memories();
    expect_status("after a core reset in a run", 1'b0, 1'b0, 1'b0, '0);
    load_keys(0, 64);
    load_rows(0, 2);
    run_pass(64, 2, 1'b0, 0);
    tap.set_request(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // NaN and infinity in every input

  task put_key(input int k, input int element, input logic [7:0] code);
    logic [511:0] row;
    row = key_rows[k];
    row[8 * element +: 8] = code;
    load.send(3'd0, 10'(k), row);
  endtask

  task put_value(input int k, input int element, input logic [7:0] code);
    logic [511:0] row;
    row = value_rows[k];
    row[8 * element +: 8] = code;
    load.send(3'd1, 10'(k), row);
  endtask

  task put_query(input int r, input int element, input logic [7:0] code);
    logic [511:0] row;
    row = query_rows[r];
    row[8 * element +: 8] = code;
    load.send(3'd2, 10'(r), row);
  endtask

  task put_gradient(input int r, input int element, input logic [7:0] code);
    logic [511:0] row;
    row = gradient_rows[r];
    row[8 * element +: 8] = code;
    load.send(3'd3, 10'(r), row);
  endtask

  task run_special();
    logic [511:0] row;
    logic [511:0] saved_values[13];

    ring.write_scale(0);
    ring.write_bias(0, 0);
    ring.write_bias(1, 32767);
    ring.write_bias(2, -32768);
    load_keys(0, 64);
    load_rows(0, 8);

    // NaN in Q, K and V
    put_query(1, 10, 8'h7F);
    put_key(13, 0, 8'hFF);
    put_value(22, 40, 8'h7F);
    put_value(3, 5, 8'h00);
    put_value(4, 5, 8'h80);
    run_pass(13, 3, 1'b0, 0);
    run_pass(14, 3, 1'b0, 0);
    run_pass(64, 3, 1'b0, 0);
    run_pass(16, 3, 1'b1, 0);

    // one NaN V element in each of keys 0 to 12, at lane k of group k mod 4,
    // then the V rows as they were
    for (int k = 0; k < 13; k++) begin
      saved_values[k] = value_rows[k];
      put_value(k, 16 * (k % 4) + k, (k % 2) ? 8'hFF : 8'h7F);
    end
    run_pass(13, 3, 1'b0, 0);
    for (int k = 0; k < 13; k++) begin
      load.send(3'd1, 10'(k), saved_values[k]);
    end

    // infinity and NaN in dO
    put_gradient(2, 5, 8'h7C);
    put_gradient(3, 5, 8'hFC);
    put_gradient(4, 7, 8'h7D);
    put_gradient(5, 5, 8'h7C);
    put_gradient(5, 6, 8'hFC);
    put_gradient(6, 9, 8'hFF);
    run_pass(13, 7, 1'b1, 0);
    run_pass(64, 7, 1'b1, 0);

    // largest and smallest codes
    row = '0;
    for (int i = 0; i < 64; i++) begin
      row[8 * i +: 8] = (i % 3 == 0) ? 8'hFE : 8'h7E;
    end
    load.send(3'd2, 10'd7, row);
    load.send(3'd0, 10'd30, row);
    load.send(3'd1, 10'd30, row);
    for (int i = 0; i < 64; i++) begin
      row[8 * i +: 8] = (i % 5 == 0) ? 8'hFB : 8'h7B;
    end
    load.send(3'd3, 10'd7, row);
    for (int i = 0; i < 64; i++) begin
      row[8 * i +: 8] = 8'($urandom_range(7)) | (8'($urandom_range(1)) << 7);
    end
    load.send(3'd0, 10'd31, row);
    load.send(3'd1, 10'd33, row);
    run_pass(40, 8, 1'b0, 1);
    run_pass(40, 8, 1'b1, 2);
    ring.write_scale(15);
    run_pass(40, 8, 1'b0, 0);
    run_pass(40, 8, 1'b1, 0);
    ring.write_scale(-16);
    run_pass(40, 8, 1'b0, 1);
    run_pass(40, 8, 1'b1, 2);

    // last Q or dO beat and the pass command back to back
    ring.write_scale(-1);
    load.send(3'd2, 10'd0, random_row(1'b0, 2, 8));
    run_pass(64, 1, 1'b0, 0);
    load.send(3'd3, 10'd0, random_row(1'b1, 8, 22));
    run_pass(64, 1, 1'b1, 0);
    load.send(3'd2, 10'd1, random_row(1'b0, 2, 8));
    load.send(3'd3, 10'd1, random_row(1'b1, 8, 22));
    run_pass(64, 2, 1'b1, 0);

    // dO infinity at every element and either sign, two of one sign a row,
    // over keys whose V has no zero but one, at element 11 of key 5
    for (int k = 0; k < 8; k++) begin
      row = random_row(1'b0, 0, 14);
      for (int i = 0; i < 64; i++) begin
        if (row[8 * i +: 7] == 7'd0) begin
          row[8 * i +: 7] = 7'h38;
        end
      end
      if (k == 5) begin
        row[8 * 11 +: 8] = 8'h80;
      end
      load.send(3'd1, 10'(k), row);
    end
    for (int r = 0; r < 64; r++) begin
      load.send(3'd2, 10'(r), random_row(1'b0, 2, 8));
      row = random_row(1'b1, 8, 22);
      row[8 * (r % 32) +: 8] = (r < 32) ? 8'h7C : 8'hFC;
      row[8 * (r % 32 + 32) +: 8] = (r < 32) ? 8'h7C : 8'hFC;
      load.send(3'd3, 10'(r), row);
    end
    run_pass(8, 64, 1'b1, 0);

    // dO NaN at every element, then both infinities in one row
    for (int r = 0; r < 64; r++) begin
      row = random_row(1'b1, 8, 22);
      if (r < 32) begin
        row[8 * r +: 8] = {1'($urandom_range(1)), 5'd31, 2'($urandom_range(3, 1))};
        row[8 * (r + 32) +: 8] = {1'($urandom_range(1)), 5'd31, 2'($urandom_range(3, 1))};
      end else begin
        row[8 * (r % 32) +: 8] = 8'h7C;
        row[8 * ((r + 23) % 64) +: 8] = 8'hFC;
      end
      load.send(3'd3, 10'(r), row);
    end
    run_pass(8, 64, 1'b1, 0);

    // a single -Inf or +Inf in dO, at every element in turn
    for (int r = 0; r < 64; r++) begin
      row = random_row(1'b1, 8, 22);
      row[8 * r +: 8] = (r % 3 == 0) ? 8'h7C : 8'hFC;
      load.send(3'd3, 10'(r), row);
    end
    run_pass(8, 64, 1'b1, 0);

    // tiny dO and V, whose dP keeps the lowest product bits of every lane
    for (int k = 0; k < 64; k++) begin
      load.send(3'd1, 10'(k), random_row(1'b0, 0, 3));
    end
    for (int r = 0; r < 64; r++) begin
      load.send(3'd3, 10'(r), random_row(1'b1, 0, 3));
    end
    run_pass(64, 64, 1'b1, 0);

    // Outputs from 2^18 to 2^19, whose 36-bit totals have bit 34 as their
    // top bit: V from 256 to 448 in magnitude over 1,024 keys, each p at its
    // largest (small scores and a bias of nearly 128).
    for (int k = 0; k < 1024; k++) begin
      load.send(3'd0, 10'(k), random_row(1'b0, 0, 3));
    end
    for (int k = 0; k < 1024; k++) begin
      for (int i = 0; i < 64; i++) begin
        row[8 * i +: 8] = {1'(i % 2), 4'hF, 3'($urandom_range(6))};
      end
      load.send(3'd1, 10'(k), row);
    end
    ring.write_scale(0);
    run_pass(1024, 1, 1'b0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // register ring

  task run_ring();
    logic [31:0] value;
    logic [47:0] data;
    bit was_lost;
    int id;
    int addresses[10] = '{8'h03, 8'h04, 8'h0F, 8'h20, 8'h21, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};

    // reset values and every register
    ring.read(8'h00, value);
    ring.read(8'h01, value);
    ring.read(8'h02, value);
    if (value !== 32'd0) begin
      error($sformatf("STATUS at rest: expected 0, seen %h", value));
    end
    for (int h = 0; h < 16; h++) begin
      ring.read(8'h10 + h, value);
    end
    ring.write(8'h01, 32'hFFFF_FFE5);
    ring.write(8'h01, 32'h0000_0010);
    for (int h = 0; h < 16; h++) begin
      ring.write(8'h10 + h, $urandom);
    end
    for (int h = 0; h < 16; h++) begin
      ring.read(8'h10 + h, value);
    end
    ring.read(8'h01, value);

    // read-only and unused addresses
    ring.write(8'h00, 32'h1234_5678);
    ring.write(8'h02, 32'hFFFF_FFFF);
    foreach (addresses[i]) begin
      ring.write(addresses[i], $urandom);
      ring.read(addresses[i], value);
    end
    ring.read(8'h00, value);
    ring.read(8'h02, value);

    // packets for other nodes, responses and reserved kinds pass through
    for (int i = 0; i < 24; i++) begin
      logic [1:0] kind;
      kind = 2'($urandom_range(3));
      id = ring.post(ring.packet(kind, int'($urandom_range(63, (kind == 1 || kind == 2) ? 1 : 0)),
                                     (i % 2) ? 8'h10 + i % 16 : 8'h01, $urandom));
    end
    ring.drain();
    ring.read(8'h01, value);
    for (int h = 0; h < 16; h++) begin
      ring.read(8'h10 + h, value);
    end

    // back-to-back mix
    for (int i = 0; i < 40; i++) begin
      logic [1:0] kind;
      kind = 2'($urandom_range(3));
      id = ring.post(ring.packet(kind, ($urandom_range(3) == 0) ? 1 : 0,
                                     ($urandom_range(1)) ? 8'h10 + i % 16 : 8'($urandom_range(3)), $urandom));
    end
    ring.drain();

    // a bias write during a pass applies from the next pass
    load_keys(0, 256);
    load_rows(0, 4);
    ring.write_scale(-1);
    ring.write_bias(2, 100);
    load.send_pass(256, 4, 1'b0, 2);
    while (beats_checked == 0 || expected.size() > 12) begin
      tick();
    end
    ring.write_bias(2, -300);
    ring.write_scale(1);
    ring.read(8'h02, value);
    if (value !== 32'd1) begin
      error($sformatf("STATUS during a pass: expected 1, seen %h", value));
    end
    load.wait_idle();
    run_pass(256, 2, 1'b0, 2);
    run_pass(256, 1, 1'b1, 2);
    wait_cycles(20);
    ring.read(8'h02, value);
    if (value !== 32'd0) begin
      error($sformatf("STATUS after a pass: expected 0, seen %h", value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // golden cases written by the reference model

  function int count_lines(string name);
    int file;
    int lines;
    string text;
    file = $fopen(name, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, file) > 0) begin
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "/") begin
          break;
        end
        if (text[i] != " " && text[i] != "\n" && text[i] != "\r" && text[i] != "\t") begin
          lines++;
          break;
        end
      end
    end
    $fclose(file);
    return lines;
  endfunction

  logic [31:0] golden_params[0:4];
  logic [511:0] golden_key[0:1023];
  logic [511:0] golden_value[0:1023];
  logic [511:0] golden_query[0:127];
  logic [511:0] golden_gradient[0:127];
  logic [255:0] golden_forward[0:511];
  logic [255:0] golden_backward[0:8191];

  task run_golden();
    string folder = "tests/cases/";
    string names[7] = '{"params", "key", "value", "query", "gradient", "forward", "backward"};
    int lines[7];
    int keys;
    int rows;
    int head;
    int golden_scale;
    int golden_bias;
    int per_row;
    beat_t model[$];

    foreach (names[i]) begin
      lines[i] = count_lines({folder, "golden_", names[i], ".memh"});
      if (lines[i] < 0) begin
        error($sformatf("golden file %sgolden_%s.memh is missing", folder, names[i]));
        return;
      end
    end
    $readmemh({folder, "golden_params.memh"}, golden_params);
    keys = int'(golden_params[0]);
    rows = int'(golden_params[1]);
    head = int'(golden_params[2]);
    golden_scale = int'($signed(golden_params[3][4:0]));
    golden_bias = int'($signed(golden_params[4][15:0]));
    per_row = (keys + 15) / 16;
    note($sformatf("golden case: %0d keys, %0d rows, head %0d, scale %0d, bias %0d", keys, rows, head, golden_scale, golden_bias));
    if (lines[0] != 5 || keys < 1 || keys > 1024 || rows < 1 || rows > 128 || head > 15) begin
      error("golden parameters out of range");
      return;
    end
    if (lines[1] != keys || lines[2] != keys || lines[3] != rows || lines[4] != rows || lines[5] != 4 * rows || lines[6] != rows * per_row) begin
      error($sformatf("golden files have %p lines, not as the parameters give", lines));
      return;
    end
    $readmemh({folder, "golden_key.memh"}, golden_key, 0, keys - 1);
    $readmemh({folder, "golden_value.memh"}, golden_value, 0, keys - 1);
    $readmemh({folder, "golden_query.memh"}, golden_query, 0, rows - 1);
    $readmemh({folder, "golden_gradient.memh"}, golden_gradient, 0, rows - 1);
    $readmemh({folder, "golden_forward.memh"}, golden_forward, 0, 4 * rows - 1);
    $readmemh({folder, "golden_backward.memh"}, golden_backward, 0, rows * per_row - 1);

    ring.write_scale(golden_scale);
    ring.write_bias(head, golden_bias);
    for (int k = 0; k < keys; k++) begin
      load.send(3'd0, 10'(k), golden_key[k]);
      load.send(3'd1, 10'(k), golden_value[k]);
    end
    for (int r = 0; r < rows; r++) begin
      load.send(3'd2, 10'(r), golden_query[r]);
      load.send(3'd3, 10'(r), golden_gradient[r]);
    end

    // bench model against the files
    model.delete();
    attn_scoreboard::pass_beats(1'b0, keys, rows, golden_scale, golden_bias, model);
    foreach (model[i]) begin
      if (model[i].data !== golden_forward[i]) begin
        error($sformatf("bench model forward beat %0d: file %h, model %h", i, golden_forward[i], model[i].data));
      end
    end
    model.delete();
    attn_scoreboard::pass_beats(1'b1, keys, rows, golden_scale, golden_bias, model);
    foreach (model[i]) begin
      if (model[i].data !== golden_backward[i]) begin
        error($sformatf("bench model backward beat %0d: file %h, model %h", i, golden_backward[i], model[i].data));
      end
    end

    // engine against the files
    load.send_pass(keys, rows, 1'b0, head);
    expected.delete();
    for (int i = 0; i < 4 * rows; i++) begin
      expected.push_back('{beat_tag(1'b0, i % 4 == 3, i / 4, i % 4), golden_forward[i]});
    end
    load.wait_idle();
    load.send_pass(keys, rows, 1'b1, head);
    expected.delete();
    for (int i = 0; i < rows * per_row; i++) begin
      expected.push_back('{beat_tag(1'b1, i % per_row == per_row - 1, i / per_row, i % per_row), golden_backward[i]});
    end
    load.wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // random mixed traffic

  localparam int STRAY_PERCENT = 8;

  task run_random();
    int loaded_keys;
    int loaded_rows;
    int operations;

    load.gap_percent = 20;
    partner.return_percent = 60;
    partner.drain_percent = 70;
    loaded_keys = int'($urandom_range(300, 40));
    loaded_rows = int'($urandom_range(8, 2));
    load_keys(0, loaded_keys, 1, 9);
    load_rows(0, loaded_rows, 1, 9, STRAY_PERCENT);
    send_stray(3'd2, int'($urandom_range(loaded_rows - 1)), 1, 9, 100);
    send_stray(3'd3, int'($urandom_range(loaded_rows - 1)), 8, 22, 100);
    operations = 0;
    while (operations < 40 && cycle < 36000) begin
      int choice;
      choice = int'($urandom_range(99));
      operations++;
      if (choice < 15) begin
        int first;
        int count;
        first = int'($urandom_range(loaded_keys - 1));
        count = int'($urandom_range(24, 1));
        if (first + count > 1024) begin
          count = 1024 - first;
        end
        load_keys(first, count, 1, 9);
        if (first + count > loaded_keys) begin
          loaded_keys = first + count;
        end
      end else if (choice < 25) begin
        int first;
        first = int'($urandom_range(loaded_rows));
        load_rows(first, 1, 1, 9, STRAY_PERCENT);
        if (first + 1 > loaded_rows) begin
          loaded_rows = first + 1;
        end
      end else if (choice < 35) begin
        load.wait_idle();
        if ($urandom_range(1)) begin
          ring.write_scale(int'($urandom_range(4)) - 3);
        end else begin
          ring.write_bias(int'($urandom_range(15)), int'($urandom_range(4095)) - 2048);
        end
      end else if (choice < 40) begin
        int dropped;
        dropped = int'($urandom_range(2));
        if (dropped == 0) begin
          load.send(3'(5 + $urandom_range(2)), 10'($urandom), random_row(1'b0, 2, 8));
        end else if (dropped == 1) begin
          if ($urandom_range(1) == 1) begin
            send_stray(3'd2, int'($urandom_range(loaded_rows - 1)), 1, 9, 100);
          end else begin
            send_stray(3'd3, int'($urandom_range(loaded_rows - 1)), 8, 22, 100);
          end
        end else begin
          load.send_pass(($urandom_range(1)) ? 0 : 1025 + int'($urandom_range(1000)), 2, 1'($urandom_range(1)), 0);
        end
      end else if (choice < 45) begin
        partner.withhold = 1'b1;
        fork
          begin
            wait_cycles(int'($urandom_range(300, 20)));
            partner.withhold = 1'b0;
          end
        join_none
      end else begin
        int keys;
        int rows;
        bit backward;
        backward = 1'($urandom_range(1));
        keys = ($urandom_range(3) == 0) ? int'($urandom_range(loaded_keys, 1)) : int'($urandom_range(loaded_keys < 70 ? loaded_keys : 70, 1));
        rows = int'($urandom_range(loaded_rows, 1));
        if (backward && keys * rows > 600) begin
          rows = 1;
        end
        if ($urandom_range(1)) begin
          run_pass(keys, rows, backward, int'($urandom_range(15)));
        end else begin
          load.send_pass(keys, rows, backward, int'($urandom_range(15)));
        end
      end
    end
    load.wait_idle();
    partner.withhold = 1'b0;
    load.gap_percent = 0;
    note($sformatf("%0d Q and dO beats at rows 128 and above, dropped", load.dropped_rows));
  endtask

  // ---------------------------------------------------------------------------
  // Q and dO beats at rows 128 and above

  typedef struct {
    logic [2:0] kind;
    logic [9:0] index;
    logic [511:0] data;
  } offered_t;

  offered_t stream[$];

  function void add_beat(logic [2:0] kind, int index);
    offered_t beat;
    beat.kind = kind;
    beat.index = 10'(index);
    beat.data = random_row(kind == 3'd3, (kind == 3'd3) ? 8 : 2, (kind == 3'd3) ? 22 : 8);
    stream.push_back(beat);
  endfunction

  function void add_pass(int keys, int rows, bit backward, int head);
    offered_t beat;
    beat.kind = 3'd4;
    beat.index = '0;
    beat.data = pass_command(keys, rows, backward, head);
    stream.push_back(beat);
  endfunction

  // Offers the stream with ld_valid held high, starting in a cycle in which
  // ld_ready is high, and records ld_ready in each cycle and the beat taken at
  // its end (a, b, c, or a dot). Cycle 0 is the first cycle offered.
  task offer_stream(input int cycles, output string ready, output string taken);
    string letters = "abcdefgh";
    int next;
    logic level;

    wait_cycles(4);
    while (pins.ld_ready !== 1'b1) begin
      tick();
    end
    next = 0;
    ready = "";
    taken = "";
    for (int c = 0; c < cycles; c++) begin
      if (next < stream.size()) begin
        port.ld_valid = 1'b1;
        port.ld_kind = stream[next].kind;
        port.ld_index = stream[next].index;
        port.ld_data = stream[next].data;
      end else begin
        port.ld_valid = 1'b0;
      end
      level = pins.ld_ready;
      ready = {ready, (level === 1'b1) ? "1" : (level === 1'b0) ? "0" : "x"};
      if (next < stream.size() && level === 1'b1) begin
        @(posedge port.clk);
        #(period / 8.0);
        load.taken(stream[next].kind, stream[next].index, stream[next].data);
        taken = {taken, letters.substr(next, next)};
        next++;
        port.ld_valid = (next < stream.size());
      end else begin
        taken = {taken, "."};
      end
      tick();
    end
    port.ld_valid = 1'b0;
    stream.delete();
  endtask

  task check_stream(string name, string want_ready, string want_taken);
    string ready;
    string taken;
    offer_stream(want_ready.len(), ready, taken);
    if (ready != want_ready || taken != want_taken) begin
      error($sformatf("%s: ld_ready by cycle %s and beats taken %s, expected %s and %s", name, ready, taken, want_ready, want_taken));
    end else begin
      note($sformatf("%s: ld_ready by cycle %s, beats taken %s", name, ready, taken));
    end
  endtask

  task run_rows();
    int strays[5] = '{128, 200, 265, 522, 1023};
    string names[2] = '{"Q", "dO"};
    string modes[2] = '{"forward", "backward"};
    logic [2:0] kind;
    logic [31:0] value;
    int first_beats;

    ring.write_scale(-1);
    ring.write_bias(5, 40);
    load_keys(0, 16);
    load_rows(0, 128);
    first_beats = beats_checked;

    // every case of the load stream table, once with Q and once with dO
    // beats, and rows with each of index bits 7 to 9 set alone
    for (int k = 0; k < 2; k++) begin
      kind = (k == 1) ? 3'd3 : 3'd2;
      foreach (strays[i]) begin
        add_beat(kind, strays[i]);
        check_stream($sformatf("%s %0d alone", names[k], strays[i]), "1111", "a...");
      end

      add_beat(kind, 200);
      add_beat(kind, 5);
      check_stream($sformatf("%s 200, then %s 5", names[k], names[k]), "1101", "ab..");

      // release 1.0 wrote the dropped beat over the valid one's row
      add_beat(kind, 5);
      add_beat(kind, 133);
      check_stream($sformatf("%s 5, then %s 133", names[k], names[k]), "1011", "a.b.");
      add_beat(kind, 127);
      add_beat(kind, 255);
      check_stream($sformatf("%s 127, then %s 255", names[k], names[k]), "1011", "a.b.");

      add_beat(3'd0, 7);
      add_beat(kind, 200);
      add_beat(3'd0, 8);
      check_stream($sformatf("K 7, then %s 200, then K 8", names[k]), "1111", "abc.");

      // release 1.0 wrote row 130 over row 2, which the pass reads
      add_beat(kind, 130);
      add_pass(16, 4, k == 1, 5);
      check_stream($sformatf("%s 130, then a %s pass", names[k], modes[k]), "1100", "ab..");
      load.wait_idle();
    end

    // every row of both stores against the model: rows written above hold
    // their beats, and the rest hold what was loaded at the start
    run_pass(16, 128, 1'b0, 5);
    run_pass(16, 128, 1'b1, 5);
    if (beats_checked - first_beats != 4 * 4 + 4 + 128 * 4 + 128) begin
      error($sformatf("passes gave %0d link beats, expected %0d", beats_checked - first_beats, 4 * 4 + 4 + 128 * 4 + 128));
    end

    ring.read(8'h00, value);
    if (value !== 32'h4154_0002) begin
      error($sformatf("ID: expected 41540002, seen %h", value));
    end
  endtask
