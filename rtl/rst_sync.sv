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

  // In scan mode the pin drives the reset directly, so the tester controls it.
  assign rst = scan_mode ? ~reset_n : ~release_stage[1];

endmodule
