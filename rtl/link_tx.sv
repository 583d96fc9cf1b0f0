// Output FIFO and credit link to the matrix engine.
//
// Beats from the reduction or the gradient packer wait in the FIFO and leave
// one a cycle while credits remain. The pass sequencer reserves an entry for
// every beat before it issues the keys behind it, so a push always finds room
// and the FIFO needs no full check. The link's registers drive and take the
// east pins with no logic in between, because the link leaves 350 ps inside
// the block.
module link_tx
  import attn_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  // beats in
  input  logic forward_valid,
  input  logic [255:0] forward_data,
  input  logic [TAG_WIDTH-1:0] forward_tag,
  input  logic gradient_valid,
  input  logic [255:0] gradient_data,
  input  logic [TAG_WIDTH-1:0] gradient_tag,
  output logic beat_sent,

  // matrix-engine link
  output logic me_valid,
  output logic [255:0] me_data,
  output logic [TAG_WIDTH-1:0] me_tag,
  input  logic me_credit,
  output logic me_open
);

  localparam int ENTRY_BITS = 256 + TAG_WIDTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = 6;

  // FIFO
  logic push;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic send;

  assign push = forward_valid || gradient_valid;
  assign push_entry = gradient_valid ? {gradient_tag, gradient_data} : {forward_tag, forward_data};

  // Each entry is clocked only in the cycle it is written.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    cg_cell u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  // The depth is a power of two, so the pointers wrap on their own.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(send);
    end
  end

  // credits
  logic credit_in;
  logic credit_open;
  logic [CREDIT_BITS-1:0] credits;
  logic credit_add;

  // me_credit goes straight into its register. We count it only if me_open
  // was high in the cycle it was sampled.
  always_ff @(posedge clk) begin
    credit_in <= me_credit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      me_open <= 1'b0;
      credit_open <= 1'b0;
    end else begin
      me_open <= 1'b1;
      credit_open <= me_open;
    end
  end

  assign credit_add = credit_in && credit_open;
  assign send = count != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else if (credit_add && !send && credits != '1) begin
      credits <= credits + 1'b1;
    end else if (send && !credit_add) begin
      credits <= credits - 1'b1;
    end
  end

  // link registers
  always_ff @(posedge clk) begin
    if (rst) begin
      me_valid <= 1'b0;
    end else begin
      me_valid <= send;
    end
  end

  logic link_clk;

  cg_cell u_link_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_mode),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    {me_tag, me_data} <= entry[read_pointer];
  end

  assign beat_sent = me_valid;

endmodule
