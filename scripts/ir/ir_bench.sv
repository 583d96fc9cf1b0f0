`timescale 1ns / 1ps

// Window of one testbench run over which the simulator records the engine's activity
module ir_bench;

  attn_tb bench ();

  string load;
  int skip;
  int length;
  logic bist_load = 1'b0;
  logic active;

  assign active = bist_load ? bench.dut.bist_busy === 1'b1
                            : bench.dut.pass_pending === 1'b1 && bench.dut.cfg_backward === 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", load)) begin
      load = "workload";
    end
    bist_load = load == "bist";
    if (!$value$plusargs("window_skip=%d", skip)) begin
      skip = 1024;
    end
    if (!$value$plusargs("window_cycles=%d", length)) begin
      length = 4096;
    end

    // first forward pass, or first BIST run, past its start
    while (!active) begin
      @(posedge bench.clk);
    end
    repeat (skip) @(posedge bench.clk);

    $display("ir_bench: window opens at %0d ps", longint'($realtime * 1000.0));
    repeat (length) begin
      @(posedge bench.clk);
      if (!active) begin
        $fatal(1, "ir_bench: the %s load ended inside the window, at %0t", load, $time);
      end
    end
    $display("ir_bench: window of %0d cycles closes at %0d ps", length, longint'($realtime * 1000.0));
    $finish;
  end

endmodule
