// ---------------------------------------------------------------------------
// jce_sync.sv  Two-flop level synchronizer
// ---------------------------------------------------------------------------

module jce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // No reset on either stage, so the chain also carries the reset inputs
  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture  <= async_in;
    sync_out <= capture;
  end

endmodule
