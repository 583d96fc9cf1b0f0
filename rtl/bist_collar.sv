// BIST collar around one 256x128 memory.
// The functional pins come straight from the caller's registers, while the BIST
// operation is registered here first, and the registered mode bit picks one of
// them in front of the macro. Read data is registered once for both uses. In
// BIST mode each read is compared with its background and a miss sets the
// sticky fail bit.
module bist_collar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         func_enable,
  input  logic         func_write,
  input  logic [7:0]   func_address,
  input  logic [127:0] func_write_data,
  output logic [127:0] func_read_data,
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_clear,
  output logic         fail
);

  logic         mode_q;
  logic         valid_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic         background_q;
  logic         clear_q;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  logic         read_pending;
  logic         compare_pending;
  logic         clear_pending;
  logic         expected_pending;
  logic         compare_ready;
  logic         clear_ready;
  logic         expected_ready;
  logic         mismatch;

  // BIST input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
      valid_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      valid_q <= bist_valid;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= bist_write;
    address_q <= bist_address;
    background_q <= bist_background;
  end

  // macro input mux
  always_comb begin
    if (mode_q) begin
      ram_enable = valid_q;
      ram_write = write_q;
      ram_address = address_q;
      ram_write_data = {128{background_q}};
    end else begin
      ram_enable = func_enable;
      ram_write = func_write;
      ram_address = func_address;
      ram_write_data = func_write_data;
    end
  end

  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // read data register
  // It loads only in the cycle after a read, because the model drives X on
  // its output after every cycle without one. Reads are rare, so the register
  // has a clock gate of its own in place of a hold mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_enable & ~ram_write;
    end
  end

  logic read_clk;

  cg_cell u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    func_read_data <= ram_read_data;
  end

  // compare pipeline
  // The clear travels with the same delay as a compare, so a compare issued
  // before a clear always lands before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
      clear_pending <= 1'b0;
      compare_ready <= 1'b0;
      clear_ready <= 1'b0;
    end else begin
      compare_pending <= mode_q & valid_q & ~write_q;
      clear_pending <= clear_q;
      compare_ready <= compare_pending;
      clear_ready <= clear_pending;
    end
  end

  always_ff @(posedge clk) begin
    expected_pending <= background_q;
    expected_ready <= expected_pending;
  end

  always_comb begin
    if (expected_ready) begin
      mismatch = ~&func_read_data;
    end else begin
      mismatch = |func_read_data;
    end
  end

  // sticky fail bit
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= 1'b0;
    end else if (clear_ready) begin
      fail <= compare_ready & mismatch;
    end else if (compare_ready & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
