// ---------------------------------------------------------------------------
// jce_sequencer.sv  Tile ownership, read order and word tags
// ---------------------------------------------------------------------------

module jce_sequencer #(
  parameter int LANES       = 2,
  parameter int MEM_LATENCY = 11
) (
  input  logic       clk,
  input  logic       rst,

  // Tiles from ingest
  input  logic       tile_valid,
  input  logic       tile_half,
  input  logic [1:0] tile_last_slot,
  input  logic       tile_error,
  output logic       tile_accept,
  output logic       half_free,
  output logic       half_free_index,

  // Reads
  output logic       rd_valid,
  output logic [3:0] rd_antenna,
  output logic [7:0] rd_addr,

  // Word tags, aligned with rd_word
  output logic       word_valid,
  output logic       word_pass,
  output logic [1:0] word_slot,
  output logic       word_pair_sel,
  output logic [3:0] word_antenna,
  output logic [3:0] word_group,
  output logic [1:0] word_window,
  output logic [2:0] word_window_len,
  output logic       word_first,
  output logic       word_last,
  output logic       word_corr_first,
  output logic       word_corr_last,
  output logic       word_tile_last,

  // Tile controls
  output logic       tile_start,
  output logic       comb_start,
  output logic [1:0] tile_slots_m1,
  output logic       tile_errored,
  output logic       tile_held,

  // Tracker and output
  input  logic       track_done,
  input  logic [3:0] window_start_mask,
  input  logic [5:0] fifo_free,
  input  logic       fifo_push,
  input  logic       info_pending,

  output logic       busy
);

  localparam int TAG_BITS = 21;

  typedef enum logic [1:0] {
    IDLE,
    CORRELATE,
    TRACK_WAIT,
    COMBINE
  } phase_t;

  phase_t     phase;
  logic       half;
  logic       track_seen;
  logic [5:0] groups_in_flight;

  // Position of the next read
  logic [2:0] pair;
  logic       symbol;
  logic [3:0] group;
  logic [1:0] slot;
  logic       pair_sel;
  logic [1:0] window;
  logic [1:0] window_first_slot;
  logic [1:0] window_last_slot;
  logic [3:0] window_mask;

  // Last slot of the window that opens at a given slot
  function automatic logic [1:0] window_end(input logic [1:0] start,
                                            input logic [3:0] mask,
                                            input logic [1:0] last_slot);
    window_end = last_slot;
    for (int t = 3; t >= 1; t--)
      if (t > start && t <= last_slot && mask[t])
        window_end = 2'(t - 1);
  endfunction

  // Read properties
  logic slot_wrap;
  logic group_wrap;
  logic corr_final;
  logic comb_group_end;
  logic comb_final;
  logic room;
  logic paced;
  logic issue;
  logic start_combine;

  assign corr_final = pair == 3'd7 && symbol && group == 4'd11 &&
                      slot == tile_slots_m1 && pair_sel;

  assign comb_group_end = symbol && slot == window_last_slot;
  assign comb_final     = pair == 3'd7 && group == 4'd11 && comb_group_end &&
                          pair_sel && window_last_slot == tile_slots_m1;

  // Four FIFO entries stay reserved for the slot information beats
  assign room = {1'b0, fifo_free} > {1'b0, groups_in_flight} + 7'd4;

  // Two lanes take a word over two cycles, so a read follows an idle cycle
  assign paced = LANES == 4 || !rd_valid;

  assign issue = paced &&
                 (phase == CORRELATE ||
                  (phase == COMBINE && (!comb_group_end || room)));

  assign start_combine = phase == TRACK_WAIT && track_seen && !info_pending;

  // Phase and position
  always_ff @(posedge clk) begin
    if (rst) begin
      phase             <= IDLE;
      half              <= 1'b0;
      tile_slots_m1     <= 2'd0;
      tile_errored      <= 1'b0;
      tile_held         <= 1'b0;
      track_seen        <= 1'b0;
      pair              <= 3'd0;
      symbol            <= 1'b0;
      group             <= 4'd0;
      slot              <= 2'd0;
      pair_sel          <= 1'b0;
      window            <= 2'd0;
      window_first_slot <= 2'd0;
      window_last_slot  <= 2'd0;
      window_mask       <= 4'd1;
    end else begin
      if (track_done)
        track_seen <= 1'b1;

      case (phase)
        IDLE: begin
          if (tile_valid) begin
            phase         <= CORRELATE;
            half          <= tile_half;
            tile_slots_m1 <= tile_last_slot;
            tile_errored  <= tile_error;
            tile_held     <= 1'b1;
            track_seen    <= 1'b0;
            pair          <= 3'd0;
            symbol        <= 1'b0;
            group         <= 4'd0;
            slot          <= 2'd0;
            pair_sel      <= 1'b0;
          end
        end

        // Order: pair, symbol, group, slot, antenna of the pair
        CORRELATE: begin
          if (issue) begin
            pair_sel <= !pair_sel;
            if (pair_sel) begin
              slot <= slot_wrap ? 2'd0 : slot + 2'd1;
              if (slot_wrap) begin
                group <= group_wrap ? 4'd0 : group + 4'd1;
                if (group_wrap) begin
                  symbol <= !symbol;
                  if (symbol)
                    pair <= pair + 3'd1;
                end
              end
            end
            if (corr_final)
              phase <= TRACK_WAIT;
          end
        end

        TRACK_WAIT: begin
          if (start_combine) begin
            phase             <= COMBINE;
            track_seen        <= 1'b0;
            window_mask       <= window_start_mask;
            window            <= 2'd0;
            window_first_slot <= 2'd0;
            window_last_slot  <= window_end(2'd0, window_start_mask, tile_slots_m1);
            pair              <= 3'd0;
            symbol            <= 1'b0;
            group             <= 4'd0;
            slot              <= 2'd0;
            pair_sel          <= 1'b0;
          end
        end

        // Order: window, pair, group, symbol, slot of the window, antenna of the pair
        COMBINE: begin
          if (issue) begin
            pair_sel <= !pair_sel;
            if (pair_sel) begin
              slot <= slot_wrap ? window_first_slot : slot + 2'd1;
              if (slot_wrap) begin
                symbol <= !symbol;
                if (symbol) begin
                  group <= group_wrap ? 4'd0 : group + 4'd1;
                  if (group_wrap) begin
                    pair <= pair + 3'd1;
                    if (pair == 3'd7) begin
                      window            <= window + 2'd1;
                      window_first_slot <= window_last_slot + 2'd1;
                      window_last_slot  <= window_end(window_last_slot + 2'd1,
                                                      window_mask, tile_slots_m1);
                      slot              <= window_last_slot + 2'd1;
                    end
                  end
                end
              end
            end
            if (comb_final) begin
              phase     <= IDLE;
              tile_held <= 1'b0;
            end
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  assign slot_wrap  = phase == COMBINE ? slot == window_last_slot : slot == tile_slots_m1;
  assign group_wrap = group == 4'd11;

  // Pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_accept     <= 1'b0;
      tile_start      <= 1'b0;
      comb_start      <= 1'b0;
      half_free       <= 1'b0;
      half_free_index <= 1'b0;
    end else begin
      tile_accept <= phase == IDLE && tile_valid;
      tile_start  <= phase == IDLE && tile_valid;
      comb_start  <= start_combine;
      half_free   <= phase == COMBINE && issue && comb_final;
      if (phase == COMBINE && issue && comb_final)
        half_free_index <= half;
    end
  end

  // Groups between their completing read and the output FIFO
  always_ff @(posedge clk) begin
    if (rst)
      groups_in_flight <= 6'd0;
    else
      groups_in_flight <= groups_in_flight +
                          6'(phase == COMBINE && issue && comb_group_end) -
                          6'(fifo_push);
  end

  // Read request and its tag
  logic [TAG_BITS-1:0] issue_tag;
  logic [2:0]          window_length;

  assign window_length = 3'(window_last_slot - window_first_slot) + 3'd1;

  assign issue_tag = {
    phase == COMBINE,
    slot,
    pair_sel,
    pair,
    group,
    window,
    window_length,
    phase == COMBINE && !symbol && slot == window_first_slot,
    phase == COMBINE && comb_group_end,
    phase == CORRELATE && pair == 3'd0 && !symbol && group == 4'd0 &&
      slot == 2'd0 && !pair_sel,
    phase == CORRELATE && corr_final,
    phase == COMBINE && comb_final
  };

  logic                tag_valid [MEM_LATENCY+1];
  logic [TAG_BITS-1:0] tag       [MEM_LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid     <= 1'b0;
      tag_valid[0] <= 1'b0;
    end else begin
      rd_valid     <= issue;
      tag_valid[0] <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_antenna <= {pair_sel, pair};
      rd_addr    <= {half, slot, symbol, group};
      tag[0]     <= issue_tag;
    end
  end

  // Tags travel MEM_LATENCY cycles behind the read
  for (genvar k = 1; k <= MEM_LATENCY; k++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst)
        tag_valid[k] <= 1'b0;
      else
        tag_valid[k] <= tag_valid[k-1];
    end

    always_ff @(posedge clk)
      if (tag_valid[k-1])
        tag[k] <= tag[k-1];
  end

  logic [TAG_BITS-1:0] word_tag;

  assign word_tag        = tag[MEM_LATENCY];
  assign word_valid      = tag_valid[MEM_LATENCY];
  assign word_pass       = word_tag[20];
  assign word_slot       = word_tag[19:18];
  assign word_pair_sel   = word_tag[17];
  assign word_antenna    = word_tag[17:14];
  assign word_group      = word_tag[13:10];
  assign word_window     = word_tag[9:8];
  assign word_window_len = word_tag[7:5];
  assign word_first      = word_valid & word_tag[4];
  assign word_last       = word_valid & word_tag[3];
  assign word_corr_first = word_valid & word_tag[2];
  assign word_corr_last  = word_valid & word_tag[1];
  assign word_tile_last  = word_valid & word_tag[0];

  // Activity
  logic tags_busy;

  always_comb begin
    tags_busy = 1'b0;
    for (int k = 0; k <= MEM_LATENCY; k++)
      tags_busy = tags_busy | tag_valid[k];
  end

  assign busy = tile_valid | tile_held | tags_busy | rd_valid |
                (groups_in_flight != 6'd0) | tile_accept | tile_start |
                comb_start | half_free;

endmodule
