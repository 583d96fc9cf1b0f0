// Ring-side configuration registers and the ring half of the pass fetch.
// SCALE and the sixteen BIAS entries are written from the ring. When the core
// raises its fetch request, we copy SCALE and the requested BIAS entry into a
// hold register and raise the acknowledge, and we drop the acknowledge once
// the request has fallen. The hold register changes only while the acknowledge
// is low, so the core can take it straight across.
module cfg_regs
  import attn_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  input  logic        fetch_request,
  input  logic [3:0]  fetch_head,
  output logic        fetch_acknowledge,
  output logic [20:0] fetch_data,
  input  logic        pass_running,
  input  logic        bist_running
);

  localparam logic [31:0] ID_VALUE = 32'h4154_0002;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCALE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [3:0] ADDRESS_BIAS = 4'h1;

  logic [SCALE_WIDTH-1:0] scale;
  logic [BIAS_WIDTH-1:0]  bias [HEADS];

  logic request_synced;
  logic pass_synced;
  logic bist_synced;

  logic bias_selected;
  logic [3:0] bias_index;

  // Reads have no side effect, and the registers are at most 16 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */
  logic read_unused;
  logic [15:0] write_data_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign read_unused = reg_read;
  assign write_data_unused = reg_write_data[31:16];

  assign bias_selected = reg_address[7:4] == ADDRESS_BIAS;
  assign bias_index = reg_address[3:0];

  // register writes
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      scale <= '0;
    end else if (reg_write & (reg_address == ADDRESS_SCALE)) begin
      scale <= reg_write_data[SCALE_WIDTH-1:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      for (int head = 0; head < HEADS; head++) begin
        bias[head] <= '0;
      end
    end else if (reg_write & bias_selected) begin
      bias[bias_index] <= reg_write_data[BIAS_WIDTH-1:0];
    end
  end

  // read data, as it stands after a write in the same cycle
  always_comb begin
    reg_read_data = '0;
    if (reg_address == ADDRESS_ID) begin
      reg_read_data = ID_VALUE;
    end else if (reg_address == ADDRESS_SCALE) begin
      if (reg_write) begin
        reg_read_data[SCALE_WIDTH-1:0] = reg_write_data[SCALE_WIDTH-1:0];
      end else begin
        reg_read_data[SCALE_WIDTH-1:0] = scale;
      end
    end else if (reg_address == ADDRESS_STATUS) begin
      reg_read_data[1:0] = {bist_synced, pass_synced};
    end else if (bias_selected) begin
      if (reg_write) begin
        reg_read_data[BIAS_WIDTH-1:0] = reg_write_data[BIAS_WIDTH-1:0];
      end else begin
        reg_read_data[BIAS_WIDTH-1:0] = bias[bias_index];
      end
    end
  end

  // Core status. ring_clk runs while ring_rst_n is low, so these stages have
  // no reset: from the first access after a ring reset they hold the core's
  // level, which a ring reset says nothing about.
  cdc_sync #(
    .RESET (1'b0)
  ) u_pass_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (pass_running),
    .q   (pass_synced)
  );

  cdc_sync #(
    .RESET (1'b0)
  ) u_bist_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (bist_running),
    .q   (bist_synced)
  );

  // fetch handshake
  cdc_sync u_request_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (fetch_request),
    .q   (request_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      fetch_acknowledge <= 1'b0;
    end else begin
      fetch_acknowledge <= request_synced;
    end
  end

  // The hold register has no reset. A ring reset drops the acknowledge while
  // the core may still be sampling this value, so it must stay put until the
  // next request is seen.
  always_ff @(posedge ring_clk) begin
    if (request_synced & ~fetch_acknowledge) begin
      fetch_data <= {scale, bias[fetch_head]};
    end
  end

endmodule
