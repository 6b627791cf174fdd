// ---------------------------------------------------------------------------
// jce_combiner.sv  Derotated window average over the lanes
// ---------------------------------------------------------------------------

module jce_combiner #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic         word_pass,
  input  logic [1:0]   word_slot,
  input  logic         word_pair_sel,
  input  logic [3:0]   word_antenna,
  input  logic [3:0]   word_group,
  input  logic [1:0]   word_window,
  input  logic [2:0]   word_window_len,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         word_tile_last,
  input  logic [127:0] rd_word,
  input  logic [47:0]  slot_cos,
  input  logic [47:0]  slot_sin,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_antenna,
  output logic [3:0]   out_group,
  output logic [1:0]   out_window,
  output logic         out_tile_last,
  output logic         busy
);

  localparam int LANE_LATENCY = 7;
  localparam int STEPS        = 4 / LANES;
  localparam int INDEX_WIDTH  = $clog2(2 * STEPS);

  // -------------------------------------------------------------------------
  // Rotation pair of the word's slot
  // -------------------------------------------------------------------------

  logic        comb_word;
  logic [11:0] rotation_cos;
  logic [11:0] rotation_sin;

  assign comb_word    = word_valid & word_pass;
  assign rotation_cos = slot_cos[12*word_slot +: 12];
  assign rotation_sin = slot_sin[12*word_slot +: 12];

  // -------------------------------------------------------------------------
  // Estimates of each lane
  // -------------------------------------------------------------------------

  // A group ends with the last step of its last word, which also carries
  // the group's tags to the output. Window lengths 1 to 4 need only the low
  // two bits, with 4 as zero.
  logic                   step_valid;
  logic [INDEX_WIDTH-1:0] step_index;
  logic                   step_first;
  logic                   step_last;
  logic [1:0]             step_length;
  logic [32*LANES-1:0]    step_data;
  logic                   end_valid;
  logic [3:0]             end_antenna;
  logic [3:0]             end_group;
  logic [1:0]             end_window;
  logic                   end_tile_last;
  logic                   split_busy;

  if (STEPS == 1) begin : g_whole
    assign step_valid    = comb_word;
    assign step_index    = word_pair_sel;
    assign step_first    = word_first;
    assign step_last     = word_last;
    assign step_length   = word_window_len[1:0];
    assign step_data     = rd_word;
    assign end_valid     = comb_word & word_last;
    assign end_antenna   = word_antenna;
    assign end_group     = word_group;
    assign end_window    = word_window;
    assign end_tile_last = word_tile_last & word_pair_sel;
    assign split_busy    = 1'b0;
  end else begin : g_split
    // Estimates 2 and 3 follow one cycle later from a copy of the word. The
    // sequencer never issues two reads running at two lanes, so the copy
    // is free again when the next word arrives.
    logic        upper_valid;
    logic        upper_sel;
    logic        upper_first;
    logic        upper_last;
    logic [1:0]  upper_length;
    logic [3:0]  upper_antenna;
    logic [3:0]  upper_group;
    logic [1:0]  upper_window;
    logic        upper_tile_last;
    logic [63:0] upper_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        upper_valid <= 1'b0;
      end else begin
        upper_valid <= comb_word;
      end
    end

    always_ff @(posedge clk) begin
      if (comb_word) begin
        upper_sel       <= word_pair_sel;
        upper_first     <= word_first;
        upper_last      <= word_last;
        upper_length    <= word_window_len[1:0];
        upper_antenna   <= word_antenna;
        upper_group     <= word_group;
        upper_window    <= word_window;
        upper_tile_last <= word_tile_last;
        upper_data      <= rd_word[127:64];
      end
    end

    assign step_valid    = comb_word | upper_valid;
    assign step_index    = upper_valid ? {upper_sel, 1'b1} : {word_pair_sel, 1'b0};
    assign step_first    = upper_valid ? upper_first : word_first;
    assign step_last     = upper_valid ? upper_last : word_last;
    assign step_length   = upper_valid ? upper_length : word_window_len[1:0];
    assign step_data     = upper_valid ? upper_data : rd_word[63:0];
    assign end_valid     = upper_valid & upper_last;
    assign end_antenna   = upper_antenna;
    assign end_group     = upper_group;
    assign end_window    = upper_window;
    assign end_tile_last = upper_tile_last & upper_sel;
    assign split_busy    = upper_valid;
  end

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  logic [31:0] lane_data [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    jce_comb_lane #(
      .STEPS (STEPS)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .estimate_valid  (step_valid),
      .estimate_index  (step_index),
      .word_first      (step_first),
      .word_last       (step_last),
      .word_window_len (step_length),
      .estimate_data   (step_data[32*i +: 32]),
      .rotation_load   (comb_word),
      .rotation_cos    (rotation_cos),
      .rotation_sin    (rotation_sin),
      .out_data        (lane_data[i])
    );
  end

  // -------------------------------------------------------------------------
  // Group tags
  // -------------------------------------------------------------------------

  // The tile's last group belongs to the second antenna of the last pair,
  // so the flag is kept only there.
  logic       tag_valid     [LANE_LATENCY];
  logic       tag_group_end [LANE_LATENCY];
  logic [3:0] tag_antenna   [LANE_LATENCY];
  logic [3:0] tag_group     [LANE_LATENCY];
  logic [1:0] tag_window    [LANE_LATENCY];
  logic       tag_tile_last [LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LANE_LATENCY; k++) begin
        tag_valid[k]     <= 1'b0;
        tag_group_end[k] <= 1'b0;
      end
    end else begin
      tag_valid[0]     <= step_valid;
      tag_group_end[0] <= end_valid;
      for (int k = 1; k < LANE_LATENCY; k++) begin
        tag_valid[k]     <= tag_valid[k-1];
        tag_group_end[k] <= tag_group_end[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_antenna[0]   <= end_antenna;
    tag_group[0]     <= end_group;
    tag_window[0]    <= end_window;
    tag_tile_last[0] <= end_tile_last;
    for (int k = 1; k < LANE_LATENCY; k++) begin
      tag_antenna[k]   <= tag_antenna[k-1];
      tag_group[k]     <= tag_group[k-1];
      tag_window[k]    <= tag_window[k-1];
      tag_tile_last[k] <= tag_tile_last[k-1];
    end
  end

  assign out_valid     = tag_group_end[LANE_LATENCY-1];
  assign out_antenna   = tag_antenna[LANE_LATENCY-1];
  assign out_group     = tag_group[LANE_LATENCY-1];
  assign out_window    = tag_window[LANE_LATENCY-1];
  assign out_tile_last = tag_tile_last[LANE_LATENCY-1];

  // -------------------------------------------------------------------------
  // Joint estimates
  // -------------------------------------------------------------------------

  if (STEPS == 1) begin : g_out_whole
    for (genvar i = 0; i < LANES; i++) begin : g_out
      assign out_data[32*i +: 32] = lane_data[i];
    end
  end else begin : g_out_split
    // Estimates 0 and 1 leave the lanes one cycle before estimates 2 and 3
    // and wait in a register, so every output bit still comes from a flop.
    logic [63:0] lower_data;

    always_ff @(posedge clk) begin
      if (tag_group_end[LANE_LATENCY-2]) begin
        lower_data <= {lane_data[1], lane_data[0]};
      end
    end

    assign out_data = {lane_data[1], lane_data[0], lower_data};
  end

  // -------------------------------------------------------------------------
  // Activity
  // -------------------------------------------------------------------------

  always_comb begin
    busy = comb_word | split_busy;
    for (int k = 0; k < LANE_LATENCY; k++) begin
      busy = busy | tag_valid[k];
    end
  end

endmodule
