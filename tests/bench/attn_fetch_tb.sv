`timescale 1ns / 1ps

// Core resets in the SCALE and BIAS fetch: a second bench of attn_engine, run
// by the sign-off beside the locked bench, whose classes it reuses.
//
// The interface (Resets) holds every fetch until 32 cycles after release
// edge 3 of a core reset, so that the ring's answer to a request cut by the
// reset is never taken for a new one. Each step of the run starts a pass of
// one head, resets the core while its fetch is on its way through the ring
// domain, and offers a pass of another head through the reset, which is taken
// at the first edge that ld_ready allows. That pass must give the sums of its
// own head's BIAS, and its first beat must come no sooner than the hold
// allows: 32 - k cycles to the first fetch, for a command taken k cycles
// after edge 3, then at least 14 cycles of fetch and 54 from the slot strobe
// to the first beat of a forward pass of four keys (the specification,
// Fill and throughput), so 100 - k cycles after the command.

package attn_fetch_pkg;

  import attn_scoreboard_pkg::*;
  import attn_bench_pkg::*;

  class attn_fetch_bench extends attn_bench;

    // first beat after a command taken at release edge 3 + k: at least
    // EARLIEST_FILL - k cycles
    localparam int EARLIEST_FILL = 32 + 14 + 54;

    int steps_checked;

    function new(virtual attn_port_if port, realtime period);
      super.new(port, period);
    endfunction

    // Biases far apart: head 2 and head 3 take turns before and after the
    // reset, and head 0 is where the fetch head returns in reset.
    task run_fetch_resets();
      ring.write_scale(-1);
      ring.write_bias(0, 20);
      ring.write_bias(2, 512);
      ring.write_bias(3, -512);
      ring.drain();
      load_keys(0, 4);
      load_rows(0, 2);
      run_pass(4, 2, 1'b0, 2);
      for (int hold = 0; hold < 3; hold++) begin
        for (int offset = 0; offset < 20; offset++) begin
          reset_in_fetch(offset, hold, 2 + offset % 2, 3 - offset % 2);
        end
      end
      if (steps_checked != 60) begin
        error($sformatf("%0d of 60 steps checked their first beat", steps_checked));
      end
    endtask

    // A pass of head_before whose command is taken, then rst_n low from 0.85
    // of the cycle offset cycles later to 0.85 of the cycle hold + 1 cycles
    // after that, so that as offset and hold step the reset falls at every
    // point of the fetch handshake and at each of the four clk cycles of a
    // ring_clk period. A pass of head_after is offered through the reset.
    task reset_in_fetch(int offset, int hold, int head_before, int head_after);
      logic [511:0] command;
      longint k;
      command = pass_command(4, 2, 1'b0, head_after);
      load.send_pass(4, 2, 1'b0, head_before);
      wait_cycles(offset);
      #(period / 10.0);
      port.rst_n = 1'b0;
      port.partner_rst_n = 1'b0;
      expected.delete();
      load.forget_recent(16);
      load.offer(3'd4, 10'd0, command);
      wait_cycles(hold + 1);
      #(period / 10.0);
      port.rst_n = 1'b1;
      port.partner_rst_n = 1'b1;
      release_cycle = cycle;
      load.take_offer(3'd4, 10'd0, command);
      // taken at edge n of the release, where cycle counts n past release_cycle
      k = pass_accept_cycle - release_cycle - 3;
      load.wait_idle();
      if (first_beat_latency < 0) begin
        error($sformatf("pass of head %0d after the reset gave no first beat", head_after));
      end else begin
        steps_checked++;
        note($sformatf("hold %0d offset %0d: command at release edge %0d, first beat %0d cycles after it",
                       hold, offset, k + 3, first_beat_latency));
        if (first_beat_latency < EARLIEST_FILL - k) begin
          error($sformatf("first beat %0d cycles after a command at release edge %0d, expected at least %0d",
                          first_beat_latency, k + 3, EARLIEST_FILL - k));
        end
      end
    endtask

  endclass

endpackage

module attn_fetch_tb;

  import attn_ref_pkg::*;
  import attn_scoreboard_pkg::*;
  import attn_bench_pkg::*;
  import attn_fetch_pkg::*;

  localparam realtime RING_PERIOD = 4.0;
  localparam realtime TCK_PERIOD = 20.0;

  function automatic realtime period_argument();
    realtime value = 1.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  realtime period = period_argument();
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  int seed;
  attn_fetch_bench bench;

  // clocks at the locked bench's phases, so that the steps meet ring_clk as
  // they do there
  initial forever #(period / 2.0) clk = ~clk;
  initial #0.37 forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  initial #1.13 forever #(TCK_PERIOD / 2.0) if (tck_running || tck) tck = ~tck;

  always @(posedge clk) cycle++;

  attn_port_if port (.clk(clk), .ring_clk(ring_clk), .tck(tck));

  // Inputs reach the engine 1 ps after the bench writes them, and outputs
  // reach the bench classes through the scoreboard's package copy, for the
  // simulator's reasons that the locked bench gives. A continuous assignment
  // from the interface is not re-evaluated when a class writes it.
  logic rst_n, ld_valid, me_credit, ring_rst_n, ring_in_valid;
  logic tap_trst_n, tap_tms, tap_tdi, scan_mode, scan_en;
  logic [511:0] ld_data;
  logic [2:0] ld_kind;
  logic [9:0] ld_index;
  logic [47:0] ring_in_data;
  logic [39:0] scan_in;

`define ATTN_FETCH_COPY(name) \
  initial #0.001 name = port.name; \
  always @(port.name) #0.001 name = port.name;

  `ATTN_FETCH_COPY(rst_n)
  `ATTN_FETCH_COPY(ld_valid)
  `ATTN_FETCH_COPY(ld_data)
  `ATTN_FETCH_COPY(ld_kind)
  `ATTN_FETCH_COPY(ld_index)
  `ATTN_FETCH_COPY(me_credit)
  `ATTN_FETCH_COPY(ring_rst_n)
  `ATTN_FETCH_COPY(ring_in_valid)
  `ATTN_FETCH_COPY(ring_in_data)
  `ATTN_FETCH_COPY(tap_trst_n)
  `ATTN_FETCH_COPY(tap_tms)
  `ATTN_FETCH_COPY(tap_tdi)
  `ATTN_FETCH_COPY(scan_mode)
  `ATTN_FETCH_COPY(scan_en)
  `ATTN_FETCH_COPY(scan_in)

  logic ld_ready, me_valid, me_open, ring_out_valid, tap_tdo;
  logic [255:0] me_data;
  logic [15:0] me_tag;
  logic [47:0] ring_out_data;
  logic [39:0] scan_out;
  always_comb pins = '{ld_ready, me_valid, me_data, me_tag, me_open, ring_out_valid, ring_out_data, tap_tdo};

  attn_engine dut (.*);

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    attn_ref::build_tables();
    $display("attn_fetch_tb: seed %0d, clk period %0.3f ns", seed, period);
    bench = new(port, period);
    bench.start_up();
    bench.run_fetch_resets();
    bench.wait_cycles(20);
    if (expected.size() != 0) begin
      error($sformatf("%0d link beats never arrived", expected.size()));
    end
    $display("attn_fetch_tb: %0d steps and %0d link beats checked, %0d errors",
             bench.steps_checked, beats_checked, errors);
    if (errors == 0 && bench.steps_checked == 60) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #30000.0;
    error("watchdog: the run is still going after 30 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
