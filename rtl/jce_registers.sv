// ---------------------------------------------------------------------------
// jce_registers.sv  Core side of the register port and register file
// ---------------------------------------------------------------------------

module jce_registers (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

  // Request levels from the configuration side
  input  logic        core_req,
  input  logic        core_we,
  input  logic [7:0]  core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // Status and events
  input  logic        tile_held,
  input  logic        tile_waiting,
  input  logic        count_error_event,
  input  logic        subcarrier_error_event,
  input  logic        tile_done,

  // Active settings
  output logic [15:0] threshold,
  output logic [9:0]  coef_c0,
  output logic [9:0]  coef_c1,
  output logic [9:0]  coef_c2,
  output logic [31:0] kalman_q_phase,
  output logic [31:0] kalman_q_step,
  output logic [31:0] kalman_r,
  output logic [31:0] kalman_p_step,

  output logic        busy
);

  // Addresses
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_ERROR          = 8'h02;
  localparam logic [7:0] ADDR_TILES          = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD      = 8'h04;
  localparam logic [7:0] ADDR_SMOOTHER       = 8'h05;
  localparam logic [7:0] ADDR_KALMAN_Q_PHASE = 8'h06;
  localparam logic [7:0] ADDR_KALMAN_Q_STEP  = 8'h07;
  localparam logic [7:0] ADDR_KALMAN_R       = 8'h08;
  localparam logic [7:0] ADDR_KALMAN_P_STEP  = 8'h09;
  localparam logic [7:0] ADDR_COMMIT         = 8'h0F;

  // Reset values
  localparam logic [31:0] ID_VALUE           = 32'h4A43_4501;
  localparam logic [15:0] THRESHOLD_RESET    = 16'h2000;
  localparam logic [29:0] SMOOTHER_RESET     = 30'h0331_98CD;
  localparam logic [31:0] Q_PHASE_RESET      = 32'h0000_0400;
  localparam logic [31:0] Q_STEP_RESET       = 32'h0000_0100;
  localparam logic [31:0] R_RESET            = 32'h0001_0000;
  localparam logic [31:0] P_STEP_RESET       = 32'h0100_0000;

  // -------------------------------------------------------------------------
  // Request handshake (ungated clock)
  // -------------------------------------------------------------------------

  logic        req_sync;
  logic        we_sync;
  logic [7:0]  addr_sync;
  logic [31:0] wdata_sync;

  jce_sync #(.WIDTH(42)) u_sync_request (
    .clk      (clk),
    .async_in ({core_req, core_we, core_addr, core_wdata}),
    .sync_out ({req_sync, we_sync, addr_sync, wdata_sync})
  );

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    SETTLE,
    RELEASE
  } state_t;

  state_t      state;
  logic        access;
  logic        write;
  logic [31:0] read_value;

  assign access = state == ACCESS;
  assign write  = access & we_sync;

  // Acknowledge rises a cycle after the read data, so both cross in order.
  // The reset leaves the port waiting for a low request, so a request level
  // that stayed high across the reset is not served a second time.
  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= RELEASE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE:    if (req_sync) state <= ACCESS;
        ACCESS:  state <= SETTLE;
        SETTLE: begin
          state    <= RELEASE;
          core_ack <= 1'b1;
        end
        RELEASE: begin
          if (!req_sync) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      core_rdata <= 32'd0;
    else if (access & !we_sync)
      core_rdata <= read_value;
  end

  // Events wait one cycle here, while the register file clock opens
  logic count_error_seen;
  logic subcarrier_error_seen;
  logic tile_done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_error_seen      <= 1'b0;
      subcarrier_error_seen <= 1'b0;
      tile_done_seen        <= 1'b0;
    end else begin
      count_error_seen      <= count_error_event;
      subcarrier_error_seen <= subcarrier_error_event;
      tile_done_seen        <= tile_done;
    end
  end

  assign busy = req_sync | (state != IDLE) |
                count_error_event | subcarrier_error_event | tile_done |
                count_error_seen | subcarrier_error_seen | tile_done_seen;

  // -------------------------------------------------------------------------
  // Register file (gated clock)
  // -------------------------------------------------------------------------

  logic [1:0]  error_bits;
  logic [31:0] tiles;
  logic [15:0] staged_threshold;
  logic [29:0] staged_smoother;
  logic [31:0] staged_q_phase;
  logic [31:0] staged_q_step;
  logic [31:0] staged_r;
  logic [31:0] staged_p_step;
  logic        commit;

  assign commit = write && addr_sync == ADDR_COMMIT;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      staged_threshold <= THRESHOLD_RESET;
      staged_smoother  <= SMOOTHER_RESET;
      staged_q_phase   <= Q_PHASE_RESET;
      staged_q_step    <= Q_STEP_RESET;
      staged_r         <= R_RESET;
      staged_p_step    <= P_STEP_RESET;
    end else if (write) begin
      case (addr_sync)
        ADDR_THRESHOLD:      staged_threshold <= wdata_sync[15:0];
        ADDR_SMOOTHER:       staged_smoother  <= wdata_sync[29:0];
        ADDR_KALMAN_Q_PHASE: staged_q_phase   <= wdata_sync;
        ADDR_KALMAN_Q_STEP:  staged_q_step    <= wdata_sync;
        ADDR_KALMAN_R:       staged_r         <= wdata_sync;
        ADDR_KALMAN_P_STEP:  staged_p_step    <= wdata_sync;
        default: ;
      endcase
    end
  end

  // Active set
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      threshold      <= THRESHOLD_RESET;
      {coef_c2, coef_c1, coef_c0} <= SMOOTHER_RESET;
      kalman_q_phase <= Q_PHASE_RESET;
      kalman_q_step  <= Q_STEP_RESET;
      kalman_r       <= R_RESET;
      kalman_p_step  <= P_STEP_RESET;
    end else if (commit) begin
      threshold      <= staged_threshold;
      {coef_c2, coef_c1, coef_c0} <= staged_smoother;
      kalman_q_phase <= staged_q_phase;
      kalman_q_step  <= staged_q_step;
      kalman_r       <= staged_r;
      kalman_p_step  <= staged_p_step;
    end
  end

  // Sticky errors: a set in the cycle of a clear wins
  logic [1:0] error_clear;

  assign error_clear = (write && addr_sync == ADDR_ERROR) ? wdata_sync[1:0] : 2'b00;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      error_bits <= 2'b00;
      tiles      <= 32'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) |
                    {subcarrier_error_seen, count_error_seen};
      if (tile_done_seen)
        tiles <= tiles + 32'd1;
    end
  end

  // Read data
  always_comb begin
    case (addr_sync)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_STATUS:         read_value = {30'd0, tile_waiting, tile_held};
      ADDR_ERROR:          read_value = {30'd0, error_bits};
      ADDR_TILES:          read_value = tiles;
      ADDR_THRESHOLD:      read_value = {16'd0, staged_threshold};
      ADDR_SMOOTHER:       read_value = {2'd0, staged_smoother};
      ADDR_KALMAN_Q_PHASE: read_value = staged_q_phase;
      ADDR_KALMAN_Q_STEP:  read_value = staged_q_step;
      ADDR_KALMAN_R:       read_value = staged_r;
      ADDR_KALMAN_P_STEP:  read_value = staged_p_step;
      default:             read_value = 32'd0;
    endcase
  end

endmodule
