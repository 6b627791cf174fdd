// ---------------------------------------------------------------------------
// jce_reset.sv  Reset synchronizers, sequencing and distribution
// ---------------------------------------------------------------------------

module jce_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,

  // Handshake with the configuration side
  input  logic              blocked,
  output logic              reset_notice,

  // Core domain
  output logic              reset_early,
  output logic [COPIES-1:0] core_reset,

  // Configuration domain
  output logic              cfg_reset
);

  // -------------------------------------------------------------------------
  // Core domain
  // -------------------------------------------------------------------------

  logic rst_n_sync;
  logic blocked_sync;
  logic request;
  logic reset_root;

  jce_sync #(.WIDTH(2)) u_sync_core (
    .clk      (clk),
    .async_in ({rst_n, blocked}),
    .sync_out ({rst_n_sync, blocked_sync})
  );

  assign request = !rst_n_sync;

  // The core reset starts only once the configuration side has blocked the port
  always_ff @(posedge clk) begin
    reset_root  <= request & blocked_sync;
    reset_early <= reset_root;
  end

  // One copy per unit; the gate enables take reset_early, a cycle ahead
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    always_ff @(posedge clk)
      core_reset[i] <= reset_early;
  end

  // Held until the last copy has dropped
  always_ff @(posedge clk)
    reset_notice <= request | reset_root | reset_early | core_reset[0];

  // -------------------------------------------------------------------------
  // Configuration domain
  // -------------------------------------------------------------------------

  logic cfg_rst_n_sync;

  jce_sync u_sync_cfg (
    .clk      (cfg_clk),
    .async_in (cfg_rst_n),
    .sync_out (cfg_rst_n_sync)
  );

  // The port takes the synchronizer output with no tree, which clears it by
  // the fourth edge after cfg_rst_n falls and keeps a late cfg_ack inside the
  // reset. The domain is small enough to need no tree at 10 ns.
  assign cfg_reset = !cfg_rst_n_sync;

endmodule
