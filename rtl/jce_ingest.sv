// ---------------------------------------------------------------------------
// jce_ingest.sv  Input stream, tile bookkeeping and memory writes
// ---------------------------------------------------------------------------

module jce_ingest (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  // Input stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [12:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  // Memory writes
  output logic         wr_valid,
  output logic [3:0]   wr_antenna,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_ready,

  // Tiles
  output logic         tile_valid,
  output logic         tile_half,
  output logic [1:0]   tile_last_slot,
  output logic         tile_error,
  input  logic         tile_accept,
  input  logic         half_free,
  input  logic         half_free_index,

  // Error events
  output logic         count_error_event,
  output logic         subcarrier_error_event,

  output logic         busy
);

  localparam int BEAT_BITS = 142;

  // -------------------------------------------------------------------------
  // Skid buffer (ungated clock)
  // -------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] entry [2];
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           occupancy;
  logic [1:0]           occupancy_next;
  logic                 take;
  logic                 pop;

  assign take           = s_axis_tvalid & s_axis_tready;
  assign occupancy_next = occupancy + 2'(take) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      occupancy     <= 2'd0;
    end else begin
      s_axis_tready <= occupancy_next != 2'd2;
      occupancy     <= occupancy_next;
      if (take)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk)
    if (take)
      entry[write_pointer] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};

  // Head beat
  logic [BEAT_BITS-1:0] head;
  logic                 head_valid;
  logic                 head_last;
  logic [3:0]           head_antenna;
  logic [1:0]           head_slot;
  logic                 head_symbol;
  logic [5:0]           head_subcarrier;
  logic                 head_bad;

  assign head            = entry[read_pointer];
  assign head_valid      = occupancy != 2'd0;
  assign head_last       = head[141];
  assign head_antenna    = head[140:137];
  assign head_slot       = head[136:135];
  assign head_symbol     = head[134];
  assign head_subcarrier = head[133:128];
  assign head_bad        = head_subcarrier[1:0] != 2'd0 || head_subcarrier[5:4] == 2'b11;

  // -------------------------------------------------------------------------
  // Write request and tile bookkeeping (gated clock)
  // -------------------------------------------------------------------------

  logic        fill_half;
  logic [1:0]  half_held;
  logic        request_last;
  logic        request_taken;
  logic        handover;

  logic [10:0] beat_count;
  logic [10:0] beat_count_next;
  logic [1:0]  slot_max;
  logic [1:0]  slot_max_next;
  logic        subcarrier_error;

  logic [10:0] closing_count;
  logic [1:0]  closing_slot_max;
  logic        closing_subcarrier_error;
  logic        closing_count_error;

  assign request_taken = wr_valid & wr_ready;
  assign handover      = request_taken & request_last;

  // A tile end waits until the previous tile has been taken
  assign pop = head_valid && !half_held[fill_half] &&
               !(head_last && (tile_valid || (wr_valid && request_last))) &&
               (!wr_valid || wr_ready);

  assign beat_count_next = (beat_count == 11'h7FF) ? beat_count : beat_count + 11'd1;
  assign slot_max_next   = (head_slot > slot_max) ? head_slot : slot_max;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_valid     <= 1'b0;
      request_last <= 1'b0;
    end else if (pop) begin
      wr_valid     <= 1'b1;
      request_last <= head_last;
    end else if (request_taken) begin
      wr_valid     <= 1'b0;
      request_last <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      wr_antenna <= head_antenna;
      wr_addr    <= {fill_half, head_slot, head_symbol, head_subcarrier[5:2]};
      wr_data    <= head[127:0];
    end
  end

  // Beat count, slot count and subcarrier check
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_count               <= 11'd0;
      slot_max                 <= 2'd0;
      subcarrier_error         <= 1'b0;
      closing_count            <= 11'd0;
      closing_slot_max         <= 2'd0;
      closing_subcarrier_error <= 1'b0;
      fill_half                <= 1'b0;
    end else if (pop) begin
      if (head_last) begin
        closing_count            <= beat_count_next;
        closing_slot_max         <= slot_max_next;
        closing_subcarrier_error <= subcarrier_error | head_bad;
        beat_count               <= 11'd0;
        slot_max                 <= 2'd0;
        subcarrier_error         <= 1'b0;
        fill_half                <= !fill_half;
      end else begin
        beat_count               <= beat_count_next;
        slot_max                 <= slot_max_next;
        subcarrier_error         <= subcarrier_error | head_bad;
      end
    end
  end

  // A legal tile holds 384 beats per slot
  assign closing_count_error = closing_count != 11'd384 * {9'd0, closing_slot_max} + 11'd384;

  // Half ownership and handover
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      half_held              <= 2'b00;
      tile_valid             <= 1'b0;
      tile_half              <= 1'b0;
      tile_last_slot         <= 2'd0;
      tile_error             <= 1'b0;
      count_error_event      <= 1'b0;
      subcarrier_error_event <= 1'b0;
    end else begin
      count_error_event      <= handover & closing_count_error;
      subcarrier_error_event <= handover & closing_subcarrier_error;

      if (handover) begin
        tile_valid     <= 1'b1;
        tile_half      <= wr_addr[7];
        tile_last_slot <= closing_slot_max;
        tile_error     <= closing_count_error | closing_subcarrier_error;
      end else if (tile_accept) begin
        tile_valid     <= 1'b0;
      end

      if (handover)
        half_held[wr_addr[7]] <= 1'b1;
      if (half_free)
        half_held[half_free_index] <= 1'b0;
    end
  end

  assign busy = s_axis_tvalid | head_valid | wr_valid | tile_valid |
                (half_held != 2'b00) | count_error_event | subcarrier_error_event;

endmodule
