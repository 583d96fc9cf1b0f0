`timescale 1ns / 1ps

// Craiova-ATTN engine testbench
module attn_tb;

  import attn_ref_pkg::*;
  import attn_scoreboard_pkg::*;
  import attn_bench_pkg::*;

  localparam realtime RING_PERIOD = 4.0;
  localparam realtime TCK_PERIOD = 20.0;

  realtime period;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  string test_name;
  int seed;
  attn_bench bench;

  // clocks, at unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #1.13;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_running || tck) begin
        tck = ~tck;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  attn_port_if port (
    .clk      (clk),
    .ring_clk (ring_clk),
    .tck      (tck)
  );

  // Engine outputs reach the bench classes through package variables rather
  // than interface members, because a write to an interface member wakes
  // every class process, which made the scheduler loop.
  logic         ld_ready;
  logic         me_valid;
  logic [255:0] me_data;
  logic [15:0]  me_tag;
  logic         me_open;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         tap_tdo;
  logic [39:0]  scan_out;

  always_comb begin
    pins.ld_ready = ld_ready;
    pins.me_valid = me_valid;
    pins.me_data = me_data;
    pins.me_tag = me_tag;
    pins.me_open = me_open;
    pins.ring_out_valid = ring_out_valid;
    pins.ring_out_data = ring_out_data;
    pins.tap_tdo = tap_tdo;
  end

  // Engine inputs are copied out of the interface by processes of this module,
  // 1 ps after the bench changes them. The simulator did not re-evaluate the
  // engine's logic after a class wrote an interface member that it reads. The
  // first copy is unconditional, since a random start may already hold the
  // value that the bench writes at time zero.
  logic rst_n;
  logic ld_valid;
  logic [511:0] ld_data;
  logic [2:0] ld_kind;
  logic [9:0] ld_index;
  logic me_credit;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic tap_trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic scan_mode;
  logic scan_en;
  logic [39:0] scan_in;

  initial begin
    #0.001;
    rst_n = port.rst_n;
    ld_valid = port.ld_valid;
    ld_data = port.ld_data;
    ld_kind = port.ld_kind;
    ld_index = port.ld_index;
    me_credit = port.me_credit;
    ring_rst_n = port.ring_rst_n;
    ring_in_valid = port.ring_in_valid;
    ring_in_data = port.ring_in_data;
    tap_trst_n = port.tap_trst_n;
    tap_tms = port.tap_tms;
    tap_tdi = port.tap_tdi;
    scan_mode = port.scan_mode;
    scan_en = port.scan_en;
    scan_in = port.scan_in;
  end

  always @(port.rst_n) #0.001 rst_n = port.rst_n;
  always @(port.ld_valid) #0.001 ld_valid = port.ld_valid;
  always @(port.ld_data) #0.001 ld_data = port.ld_data;
  always @(port.ld_kind) #0.001 ld_kind = port.ld_kind;
  always @(port.ld_index) #0.001 ld_index = port.ld_index;
  always @(port.me_credit) #0.001 me_credit = port.me_credit;
  always @(port.ring_rst_n) #0.001 ring_rst_n = port.ring_rst_n;
  always @(port.ring_in_valid) #0.001 ring_in_valid = port.ring_in_valid;
  always @(port.ring_in_data) #0.001 ring_in_data = port.ring_in_data;
  always @(port.tap_trst_n) #0.001 tap_trst_n = port.tap_trst_n;
  always @(port.tap_tms) #0.001 tap_tms = port.tap_tms;
  always @(port.tap_tdi) #0.001 tap_tdi = port.tap_tdi;
  always @(port.scan_mode) #0.001 scan_mode = port.scan_mode;
  always @(port.scan_en) #0.001 scan_en = port.scan_en;
  always @(port.scan_in) #0.001 scan_in = port.scan_in;

  attn_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_data        (ld_data),
    .ld_kind        (ld_kind),
    .ld_index       (ld_index),
    .me_valid       (me_valid),
    .me_data        (me_data),
    .me_tag         (me_tag),
    .me_credit      (me_credit),
    .me_open        (me_open),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    void'($urandom(seed));
    attn_ref::build_tables();
    $display("attn_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period);

    bench = new(port, period);
    bench.start_up();
    case (test_name)
      "workload": bench.run_workload();
      "keys": bench.run_keys();
      "credits": bench.run_credits();
      "resets": bench.run_resets();
      "bist": bench.run_bist();
      "special": bench.run_special();
      "ring": bench.run_ring();
      "golden": bench.run_golden();
      "random": bench.run_random();
      "width": bench.run_width();
      "rows": bench.run_rows();
      default: error($sformatf("no test named %s", test_name));
    endcase

    bench.ring.drain();
    bench.wait_cycles(20);
    if (expected.size() != 0) begin
      error($sformatf("%0d link beats never arrived", expected.size()));
    end
    $display("attn_tb: %0d link beats and %0d ring packets checked, %0d errors, %0d cycles",
             beats_checked, bench.ring.packets_checked, errors, cycle);
    if (errors == 0 && beats_checked + bench.ring.packets_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    realtime limit;
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    limit = (name == "bist" || name == "resets") ? 150000.0 : 80000.0;
    #(limit);
    error($sformatf("watchdog: test %s still running after %0.0f ns", name, limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
