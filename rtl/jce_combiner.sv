// ---------------------------------------------------------------------------
// jce_combiner.sv  Derotated window average of four lanes
// ---------------------------------------------------------------------------

module jce_combiner #(
  parameter int LANES = 4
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
  // Lanes
  // -------------------------------------------------------------------------

  // Window lengths 1 to 4 need only the low two bits, with 4 as zero.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    jce_comb_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .word_valid      (comb_word),
      .word_pair_sel   (word_pair_sel),
      .word_first      (word_first),
      .word_last       (word_last),
      .word_window_len (word_window_len[1:0]),
      .word_data       (rd_word[32*i +: 32]),
      .rotation_cos    (rotation_cos),
      .rotation_sin    (rotation_sin),
      .out_data        (out_data[32*i +: 32])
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
      tag_valid[0]     <= comb_word;
      tag_group_end[0] <= comb_word & word_last;
      for (int k = 1; k < LANE_LATENCY; k++) begin
        tag_valid[k]     <= tag_valid[k-1];
        tag_group_end[k] <= tag_group_end[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_antenna[0]   <= word_antenna;
    tag_group[0]     <= word_group;
    tag_window[0]    <= word_window;
    tag_tile_last[0] <= word_tile_last & word_pair_sel;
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
  // Activity
  // -------------------------------------------------------------------------

  always_comb begin
    busy = comb_word;
    for (int k = 0; k < LANE_LATENCY; k++) begin
      busy = busy | tag_valid[k];
    end
  end

endmodule
