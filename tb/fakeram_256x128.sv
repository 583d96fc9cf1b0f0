`timescale 1ns / 1ps

// 256x128 single-port memory for simulation, with stuck-bit hooks on its read port
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  string path;
  string stuck_pattern;
  int stuck_bit;
  bit stuck;

  initial begin
    path = attn_fault_pkg::plain_path($sformatf("%m"));
    rd_out = '0;
    for (int i = 0; i < 256; i++) begin
      mem[i] = '0;
    end

    // A stuck bit that no test plans for, from +stuck_memory=PATTERN and
    // +stuck_bit=N, to see a run fail on it.
    stuck = 1'b0;
    stuck_bit = 0;
    if ($value$plusargs("stuck_memory=%s", stuck_pattern)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      stuck = attn_fault_pkg::path_matches(path, stuck_pattern);
      if (stuck) begin
        $display("fakeram_256x128: read bit %0d stuck at 1 in %s", stuck_bit, path);
      end
    end
  end

  // A write replaces the word and the port shows the old word, as in the
  // macro; without ce_in the output holds, so nothing downstream sees X.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      logic [127:0] word;
      int fault;
      word = mem[addr_in];
      fault = attn_fault_pkg::select_fault(path);
      if (fault >= 0) begin
        word[attn_fault_pkg::faults[fault].bit_index] = attn_fault_pkg::faults[fault].stuck_value;
      end
      if (stuck) begin
        word[stuck_bit] = 1'b1;
      end
      rd_out <= word;
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
