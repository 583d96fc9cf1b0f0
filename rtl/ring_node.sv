// Register ring node.
// A packet is registered on entry and again on exit, so it spends two ring
// cycles here. A read or write whose hop count has reached zero is served from
// the entry register and leaves as a response carrying the register's value
// after the access. Other requests leave with the hop count reduced by one,
// and responses and reserved packets pass unchanged.
module ring_node
  import attn_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  logic        entry_valid;
  logic [47:0] entry_data;

  logic [1:0]  entry_kind;
  logic [5:0]  entry_hop;
  logic        is_request;
  logic        here;
  logic [47:0] exit_data;

  // entry register
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    entry_data <= in_data;
  end

  // decode
  assign entry_kind = entry_data[47:46];
  assign entry_hop = entry_data[45:40];
  assign is_request = (entry_kind == RING_WRITE) | (entry_kind == RING_READ);
  assign here = entry_valid & is_request & (entry_hop == 6'd0);

  // register access
  assign reg_write = here & (entry_kind == RING_WRITE);
  assign reg_read = here & (entry_kind == RING_READ);
  assign reg_address = entry_data[39:32];
  assign reg_write_data = entry_data[31:0];

  // outgoing packet
  always_comb begin
    if (here) begin
      exit_data = {RING_RESPONSE, entry_hop, entry_data[39:32], reg_read_data};
    end else if (is_request) begin
      exit_data = {entry_kind, entry_hop - 6'd1, entry_data[39:0]};
    end else begin
      exit_data = entry_data;
    end
  end

  // exit register
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= entry_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= exit_data;
  end

endmodule
