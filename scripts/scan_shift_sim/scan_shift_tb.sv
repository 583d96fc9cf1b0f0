`timescale 1ns / 1ps
// Scan flush of the engine netlist through all 40 chains
module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int MARKER_BITS = 16;
  localparam int PATTERN_BITS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int chain_errors [CHAINS];
  int errors = 0;

  // shift clock, with the ring's flops on the same clock as in shift mode
  always #(PERIOD / 2.0) clk = ~clk;

  attn_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ld_valid       (1'b0),
    .ld_ready       (),
    .ld_data        (512'd0),
    .ld_kind        (3'd0),
    .ld_index       (10'd0),
    .me_valid       (),
    .me_data        (),
    .me_tag         (),
    .me_credit      (1'b0),
    .me_open        (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .tck            (1'b0),
    .tap_trst_n     (1'b0),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bit n shifted into a chain: a marker with the chain's number, then 0011
  // repeated. The marker makes a chain that is one flop long or short differ
  // at its first checked bit.
  function automatic logic stream_bit(int chain, int n);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1101, 6'(chain), 6'b010011};
    if (n < MARKER_BITS) begin
      return marker[MARKER_BITS-1-n];
    end
    return ((n - MARKER_BITS) % 4) >= 2;
  endfunction

  initial begin
    string length_file;
    int miscount;
    int shortest;
    int longest;
    int checked;
    string failing;

    // expected lengths, one hex count a line in chain order
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan_shift_tb: no +lengths=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
    end
    $readmemh(length_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0 || lengths[chain] > MAX_LENGTH) begin
        $display("scan_shift_tb: chain %0d has no usable length in %s", chain, length_file);
        $display("SCAN FAIL");
        $finish;
      end
    end

    // A deliberate error in one chain's expected length, to see the check fail.
    if ($value$plusargs("miscount=%d", miscount) && miscount >= 0 && miscount < CHAINS) begin
      $display("scan_shift_tb: chain %0d expected one flop longer than listed", miscount);
      lengths[miscount] = lengths[miscount] + 1;
    end

    shortest = MAX_LENGTH;
    longest = 0;
    foreach (lengths[chain]) begin
      shortest = (lengths[chain] < shortest) ? lengths[chain] : shortest;
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // Outputs are read and inputs changed a quarter period before the rising
    // edge, once a lockup latch at a chain's end has passed its flop. Bit n of
    // the stream goes in after edge n + 1 and is at scan_out after edge
    // n + 1 + length, inverted once for every flop.
    checked = 0;
    for (int n = 0; n < longest + MARKER_BITS + PATTERN_BITS; n++) begin
      @(negedge clk);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        logic expected;
        age = n - lengths[chain];
        if (age >= 0 && age < MARKER_BITS + PATTERN_BITS) begin
          expected = stream_bit(chain, age) ^ lengths[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            chain_errors[chain]++;
            if (errors <= 20) begin
              $display("scan_shift_tb: chain %0d after %0d edges: scan_out %b, expected %b (bit %0d of the stream)",
                       chain, n + 1, scan_out[chain], expected, age);
            end
          end
        end
        scan_in[chain] = stream_bit(chain, n);
      end
    end

    $display("scan_shift_tb: %0d chains, lengths %0d to %0d, %0d bits checked, %0d errors",
             CHAINS, shortest, longest, checked, errors);
    failing = "";
    foreach (chain_errors[chain]) begin
      if (chain_errors[chain] > 0) begin
        failing = {failing, $sformatf(" %0d", chain)};
      end
    end
    if (failing != "") begin
      $display("scan_shift_tb: chains with errors:%s", failing);
    end
    if (errors == 0 && checked == CHAINS * (MARKER_BITS + PATTERN_BITS)) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
