// ---------------------------------------------------------------------------
// jce_cfg_port.sv  Configuration side of the register port
// ---------------------------------------------------------------------------

module jce_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Request levels to the core
  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,

  // Core reset handshake
  input  logic        reset_notice,
  output logic        blocked
);

  // Core levels
  logic        ack_sync;
  logic [31:0] rdata_sync;
  logic        notice_sync;

  jce_sync #(.WIDTH(34)) u_sync_core (
    .clk      (cfg_clk),
    .async_in ({reset_notice, core_ack, core_rdata}),
    .sync_out ({notice_sync, ack_sync, rdata_sync})
  );

  // Blocked while the core reset is requested or running, and while this side is in reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      blocked <= 1'b1;
    else
      blocked <= notice_sync;
  end

  // Access sequence
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    REPLAY,
    DONE
  } state_t;

  state_t state;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state     <= IDLE;
      core_req  <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req && !blocked && !ack_sync)
            state <= LOAD;
        end

        // Address and data settle a cycle ahead of the request
        LOAD: begin
          if (blocked) begin
            state <= REPLAY;
          end else if (!ack_sync) begin
            state    <= WAIT;
            core_req <= 1'b1;
          end
        end

        WAIT: begin
          if (blocked) begin
            state    <= REPLAY;
            core_req <= 1'b0;
          end else if (ack_sync) begin
            state     <= DONE;
            core_req  <= 1'b0;
            cfg_ack   <= 1'b1;
            cfg_rdata <= rdata_sync;
          end
        end

        // The core reset dropped the access; repeat it once the core is back
        REPLAY: begin
          if (!blocked && !ack_sync) begin
            state    <= WAIT;
            core_req <= 1'b1;
          end
        end

        DONE: begin
          if (!cfg_req) begin
            state   <= IDLE;
            cfg_ack <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      core_we    <= 1'b0;
      core_addr  <= 8'd0;
      core_wdata <= 32'd0;
    end else if (state == IDLE && cfg_req) begin
      core_we    <= cfg_we;
      core_addr  <= cfg_addr;
      core_wdata <= cfg_wdata;
    end
  end

endmodule
