// Reset synchronizer, asserted asynchronously and released after two edges
module rst_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // In scan mode the pin drives the reset directly, so the tester controls it. The two terms are
  // kept as nets of their own, so that synthesis builds no gate in which the pin meets the
  // release stages: with scan_mode low the pin then reaches the reset only through them.
  (* keep *) logic test_reset;
  (* keep *) logic release_reset;

  assign test_reset    = scan_mode & ~reset_n;
  assign release_reset = ~scan_mode & ~release_stage[1];
  assign rst           = test_reset | release_reset;

endmodule
