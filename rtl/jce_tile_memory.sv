// ---------------------------------------------------------------------------
// jce_tile_memory.sv  Sixteen antenna macros, request bus and read chains
// ---------------------------------------------------------------------------

module jce_tile_memory (
  input  logic         clk,
  input  logic         rst,
  input  logic         rd_valid,
  input  logic [3:0]   rd_antenna,
  input  logic [7:0]   rd_addr,
  input  logic         wr_valid,
  input  logic [3:0]   wr_antenna,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready,
  output logic [127:0] rd_word,
  output logic         busy
);

  // Macro m sits in channel m/2; side 0 is west of the middle, side 1 east.
  // Distance d counts channels from the middle (0) to the row end (3).
  //
  // Stage count from rd_valid to rd_word, the same for every macro:
  //   d = 3   issue, bus 0..2, macro inputs, macro, chain 3..0, join
  //   d = 2   issue, bus 0..3, macro inputs, macro, chain 2..0, join
  //   d = 1   issue, bus 0..3, return 2, macro inputs, macro, chain 1..0, join
  //   d = 0   issue, bus 0..3, return 2..1, macro inputs, macro, chain 0, join
  // Each line holds 11 registers, the MEM_LATENCY of the top.

  localparam int SIDES = 2;
  localparam int DEPTH = 4;

  localparam logic [15:0] SIDE_MASK [SIDES] = '{16'h00FF, 16'hFF00};

  // Conflict rule
  assign wr_ready = !(rd_valid && rd_antenna == wr_antenna);

  // Issue register
  logic         issue_valid;
  logic [15:0]  issue_rd_sel;
  logic [15:0]  issue_wr_sel;
  logic [7:0]   issue_rd_addr;
  logic [7:0]   issue_wr_addr;
  logic [127:0] issue_wr_data;
  logic         write_taken;

  assign write_taken = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid  <= 1'b0;
      issue_rd_sel <= '0;
      issue_wr_sel <= '0;
    end else begin
      issue_valid  <= rd_valid | write_taken;
      issue_rd_sel <= rd_valid ? (16'd1 << rd_antenna) : 16'd0;
      issue_wr_sel <= write_taken ? (16'd1 << wr_antenna) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid)
      issue_rd_addr <= rd_addr;
    if (write_taken) begin
      issue_wr_addr <= wr_addr;
      issue_wr_data <= wr_data;
    end
  end

  // Outward bus and return path
  logic         bus_valid   [SIDES][DEPTH];
  logic [15:0]  bus_rd_sel  [SIDES][DEPTH];
  logic [15:0]  bus_wr_sel  [SIDES][DEPTH];
  logic [7:0]   bus_rd_addr [SIDES][DEPTH];
  logic [7:0]   bus_wr_addr [SIDES][DEPTH];
  logic [127:0] bus_wr_data [SIDES][DEPTH];

  logic         back_valid   [SIDES][1:2];
  logic [15:0]  back_rd_sel  [SIDES][1:2];
  logic [15:0]  back_wr_sel  [SIDES][1:2];
  logic [7:0]   back_rd_addr [SIDES][1:2];
  logic [7:0]   back_wr_addr [SIDES][1:2];
  logic [127:0] back_wr_data [SIDES][1:2];

  // Request seen by the macros at each distance
  logic [15:0]  feed_rd_sel  [SIDES][DEPTH];
  logic [15:0]  feed_wr_sel  [SIDES][DEPTH];
  logic [7:0]   feed_rd_addr [SIDES][DEPTH];
  logic [7:0]   feed_wr_addr [SIDES][DEPTH];
  logic [127:0] feed_wr_data [SIDES][DEPTH];

  for (genvar s = 0; s < SIDES; s++) begin : g_side

    for (genvar d = 0; d < DEPTH; d++) begin : g_bus
      logic         source_valid;
      logic [15:0]  source_rd_sel;
      logic [15:0]  source_wr_sel;
      logic [7:0]   source_rd_addr;
      logic [7:0]   source_wr_addr;
      logic [127:0] source_wr_data;

      if (d == 0) begin : g_first
        assign source_rd_sel  = issue_rd_sel & SIDE_MASK[s];
        assign source_wr_sel  = issue_wr_sel & SIDE_MASK[s];
        assign source_valid   = (source_rd_sel | source_wr_sel) != 16'd0;
        assign source_rd_addr = issue_rd_addr;
        assign source_wr_addr = issue_wr_addr;
        assign source_wr_data = issue_wr_data;
      end else begin : g_next
        assign source_valid   = bus_valid[s][d-1];
        assign source_rd_sel  = bus_rd_sel[s][d-1];
        assign source_wr_sel  = bus_wr_sel[s][d-1];
        assign source_rd_addr = bus_rd_addr[s][d-1];
        assign source_wr_addr = bus_wr_addr[s][d-1];
        assign source_wr_data = bus_wr_data[s][d-1];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          bus_valid[s][d]  <= 1'b0;
          bus_rd_sel[s][d] <= '0;
          bus_wr_sel[s][d] <= '0;
        end else begin
          bus_valid[s][d]  <= source_valid;
          bus_rd_sel[s][d] <= source_rd_sel;
          bus_wr_sel[s][d] <= source_wr_sel;
        end
      end

      always_ff @(posedge clk) begin
        if (source_valid) begin
          bus_rd_addr[s][d] <= source_rd_addr;
          bus_wr_addr[s][d] <= source_wr_addr;
        end
        if (source_wr_sel != 16'd0)
          bus_wr_data[s][d] <= source_wr_data;
      end
    end

    for (genvar d = 1; d <= 2; d++) begin : g_back
      logic         source_valid;
      logic [15:0]  source_rd_sel;
      logic [15:0]  source_wr_sel;
      logic [7:0]   source_rd_addr;
      logic [7:0]   source_wr_addr;
      logic [127:0] source_wr_data;

      if (d == 2) begin : g_turn
        assign source_valid   = bus_valid[s][3];
        assign source_rd_sel  = bus_rd_sel[s][3];
        assign source_wr_sel  = bus_wr_sel[s][3];
        assign source_rd_addr = bus_rd_addr[s][3];
        assign source_wr_addr = bus_wr_addr[s][3];
        assign source_wr_data = bus_wr_data[s][3];
      end else begin : g_inner
        assign source_valid   = back_valid[s][d+1];
        assign source_rd_sel  = back_rd_sel[s][d+1];
        assign source_wr_sel  = back_wr_sel[s][d+1];
        assign source_rd_addr = back_rd_addr[s][d+1];
        assign source_wr_addr = back_wr_addr[s][d+1];
        assign source_wr_data = back_wr_data[s][d+1];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          back_valid[s][d]  <= 1'b0;
          back_rd_sel[s][d] <= '0;
          back_wr_sel[s][d] <= '0;
        end else begin
          back_valid[s][d]  <= source_valid;
          back_rd_sel[s][d] <= source_rd_sel;
          back_wr_sel[s][d] <= source_wr_sel;
        end
      end

      always_ff @(posedge clk) begin
        if (source_valid) begin
          back_rd_addr[s][d] <= source_rd_addr;
          back_wr_addr[s][d] <= source_wr_addr;
        end
        if (source_wr_sel != 16'd0)
          back_wr_data[s][d] <= source_wr_data;
      end
    end

    // Served on the way back
    assign feed_rd_sel[s][3]  = bus_rd_sel[s][2];
    assign feed_wr_sel[s][3]  = bus_wr_sel[s][2];
    assign feed_rd_addr[s][3] = bus_rd_addr[s][2];
    assign feed_wr_addr[s][3] = bus_wr_addr[s][2];
    assign feed_wr_data[s][3] = bus_wr_data[s][2];

    assign feed_rd_sel[s][2]  = bus_rd_sel[s][3];
    assign feed_wr_sel[s][2]  = bus_wr_sel[s][3];
    assign feed_rd_addr[s][2] = bus_rd_addr[s][3];
    assign feed_wr_addr[s][2] = bus_wr_addr[s][3];
    assign feed_wr_data[s][2] = bus_wr_data[s][3];

    for (genvar d = 0; d <= 1; d++) begin : g_feed
      assign feed_rd_sel[s][d]  = back_rd_sel[s][d+1];
      assign feed_wr_sel[s][d]  = back_wr_sel[s][d+1];
      assign feed_rd_addr[s][d] = back_rd_addr[s][d+1];
      assign feed_wr_addr[s][d] = back_wr_addr[s][d+1];
      assign feed_wr_data[s][d] = back_wr_data[s][d+1];
    end
  end

  // Macros
  logic [127:0] sram_word [16];
  logic [15:0]  sram_busy;

  for (genvar i = 0; i < 16; i++) begin : g_sram
    localparam int CHANNEL  = i / 2;
    localparam int SIDE     = (CHANNEL >= 4) ? 1 : 0;
    localparam int DISTANCE = (CHANNEL >= 4) ? CHANNEL - 4 : 3 - CHANNEL;

    jce_sram u_sram (
      .clk     (clk),
      .rst     (rst),
      .rd_hit  (feed_rd_sel[SIDE][DISTANCE][i]),
      .wr_hit  (feed_wr_sel[SIDE][DISTANCE][i]),
      .rd_addr (feed_rd_addr[SIDE][DISTANCE]),
      .wr_addr (feed_wr_addr[SIDE][DISTANCE]),
      .wr_data (feed_wr_data[SIDE][DISTANCE]),
      .word    (sram_word[i]),
      .busy    (sram_busy[i])
    );
  end

  // Read chains, one register per channel, inward to the join
  logic [127:0] chain       [SIDES][DEPTH];
  logic         chain_valid [SIDES][DEPTH];

  for (genvar s = 0; s < SIDES; s++) begin : g_chain
    for (genvar d = 0; d < DEPTH; d++) begin : g_stage
      localparam int CHANNEL = (s == 1) ? 4 + d : 3 - d;
      localparam int WEST    = 2 * CHANNEL;
      localparam int EAST    = 2 * CHANNEL + 1;

      logic [127:0] outer_word;
      logic         outer_valid;

      if (d == DEPTH - 1) begin : g_end
        assign outer_word  = '0;
        assign outer_valid = 1'b0;
      end else begin : g_inner
        assign outer_word  = chain[s][d+1];
        assign outer_valid = chain_valid[s][d+1];
      end

      logic arriving;

      assign arriving = sram_busy[WEST] | sram_busy[EAST] | outer_valid;

      always_ff @(posedge clk) begin
        if (rst) begin
          chain[s][d]       <= '0;
          chain_valid[s][d] <= 1'b0;
        end else if (arriving | chain_valid[s][d]) begin
          chain[s][d]       <= sram_word[WEST] | sram_word[EAST] | outer_word;
          chain_valid[s][d] <= arriving;
        end
      end
    end
  end

  // Join register
  always_ff @(posedge clk) begin
    if (rst)
      rd_word <= '0;
    else if (chain_valid[0][0] | chain_valid[1][0])
      rd_word <= chain[0][0] | chain[1][0];
  end

  // Activity
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = issue_valid | (sram_busy != 16'd0);
    for (int s = 0; s < SIDES; s++) begin
      for (int d = 0; d < DEPTH; d++)
        pipeline_busy = pipeline_busy | bus_valid[s][d] | chain_valid[s][d];
      pipeline_busy = pipeline_busy | back_valid[s][1] | back_valid[s][2];
    end
  end

  assign busy = pipeline_busy | rd_valid | wr_valid;

endmodule
