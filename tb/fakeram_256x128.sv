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

  initial begin
    path = attn_fault_pkg::plain_path($sformatf("%m"));
    rd_out = '0;
    for (int i = 0; i < 256; i++) begin
      mem[i] = '0;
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
      rd_out <= word;
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
