// ---------------------------------------------------------------------------
// jce_correlator.sv  Slot lag correlation and power accumulators
// ---------------------------------------------------------------------------

module jce_correlator #(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           word_valid,
  input  logic           word_pass,
  input  logic [1:0]     word_slot,
  input  logic           word_corr_first,
  input  logic           word_corr_last,
  input  logic [127:0]   rd_word,
  output logic           corr_done,
  output logic [119:0]   corr_re,
  output logic [119:0]   corr_im,
  output logic [159:0]   power,
  output logic           busy
);

  localparam int LANE_LATENCY = 4;
  localparam int STEPS        = 4 / LANES;
  localparam int SUM_WIDTH    = 12 + $clog2(LANES);

  // -------------------------------------------------------------------------
  // Estimates of each lane
  // -------------------------------------------------------------------------

  logic                corr_word;
  logic                step_valid;
  logic [1:0]          step_slot;
  logic                step_first;
  logic                step_last;
  logic [32*LANES-1:0] step_data;
  logic                split_busy;

  assign corr_word = word_valid & ~word_pass;

  if (STEPS == 1) begin : g_whole
    assign step_valid = corr_word;
    assign step_slot  = word_slot;
    assign step_first = word_corr_first;
    assign step_last  = word_corr_last;
    assign step_data  = rd_word;
    assign split_busy = 1'b0;
  end else begin : g_split
    // Estimates 2 and 3 follow one cycle later from a copy of the word. The
    // sequencer never issues two reads running at two lanes, so the copy
    // is free again when the next word arrives.
    logic        upper_valid;
    logic [1:0]  upper_slot;
    logic        upper_last;
    logic [63:0] upper_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        upper_valid <= 1'b0;
      end else begin
        upper_valid <= corr_word;
      end
    end

    always_ff @(posedge clk) begin
      if (corr_word) begin
        upper_slot <= word_slot;
        upper_last <= word_corr_last;
        upper_data <= rd_word[127:64];
      end
    end

    assign step_valid = corr_word | upper_valid;
    assign step_slot  = upper_valid ? upper_slot : word_slot;
    assign step_first = corr_word & word_corr_first;
    assign step_last  = upper_valid & upper_last;
    assign step_data  = upper_valid ? upper_data : rd_word[63:0];
    assign split_busy = upper_valid;
  end

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  logic [11:0] lane_re    [LANES];
  logic [11:0] lane_im    [LANES];
  logic [11:0] lane_power [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    jce_corr_lane #(
      .HISTORY (2 * STEPS)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .estimate_valid (step_valid),
      .estimate_data  (step_data[32*i +: 32]),
      .lag_re         (lane_re[i]),
      .lag_im         (lane_im[i]),
      .power          (lane_power[i])
    );
  end

  // -------------------------------------------------------------------------
  // Tag delay to the lane outputs
  // -------------------------------------------------------------------------

  logic       tag_valid [LANE_LATENCY];
  logic [1:0] tag_slot  [LANE_LATENCY];
  logic       tag_first [LANE_LATENCY];
  logic       tag_last  [LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LANE_LATENCY; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= step_valid;
      for (int k = 1; k < LANE_LATENCY; k++) begin
        tag_valid[k] <= tag_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0]  <= step_slot;
    tag_first[0] <= step_first;
    tag_last[0]  <= step_last;
    for (int k = 1; k < LANE_LATENCY; k++) begin
      tag_slot[k]  <= tag_slot[k-1];
      tag_first[k] <= tag_first[k-1];
      tag_last[k]  <= tag_last[k-1];
    end
  end

  // -------------------------------------------------------------------------
  // Cross-lane sums
  // -------------------------------------------------------------------------

  // Two or four 12-bit terms need exactly one or two guard bits.
  logic signed [SUM_WIDTH-1:0] lane_sum_re;
  logic signed [SUM_WIDTH-1:0] lane_sum_im;
  logic signed [SUM_WIDTH-1:0] lane_sum_power;

  always_comb begin
    lane_sum_re    = '0;
    lane_sum_im    = '0;
    lane_sum_power = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_sum_re    = lane_sum_re + SUM_WIDTH'($signed(lane_re[i]));
      lane_sum_im    = lane_sum_im + SUM_WIDTH'($signed(lane_im[i]));
      lane_sum_power = lane_sum_power + SUM_WIDTH'($signed(lane_power[i]));
    end
  end

  logic [3:0] slot_decode;

  assign slot_decode = 4'b0001 << tag_slot[LANE_LATENCY-1];

  logic                        sum_valid;
  logic                        sum_first;
  logic                        sum_last;
  logic [3:0]                  sum_power_enable;
  logic [3:1]                  sum_corr_enable;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] sum_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag_valid[LANE_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    sum_first        <= tag_first[LANE_LATENCY-1];
    sum_last         <= tag_last[LANE_LATENCY-1];
    sum_power_enable <= slot_decode;
    sum_corr_enable  <= slot_decode[3:1];
    sum_re           <= lane_sum_re;
    sum_im           <= lane_sum_im;
    sum_power        <= lane_sum_power;
  end

  // -------------------------------------------------------------------------
  // Accumulators
  // -------------------------------------------------------------------------

  // The first estimates of a pass clear every accumulator before they add.
  logic signed [39:0] accumulator_re    [1:3];
  logic signed [39:0] accumulator_im    [1:3];
  logic signed [39:0] accumulator_power [4];

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int s = 1; s < 4; s++) begin
        accumulator_re[s] <= accumulate(accumulator_re[s], sum_re, sum_first, sum_corr_enable[s]);
        accumulator_im[s] <= accumulate(accumulator_im[s], sum_im, sum_first, sum_corr_enable[s]);
      end
      for (int s = 0; s < 4; s++) begin
        accumulator_power[s] <= accumulate(accumulator_power[s], sum_power, sum_first, sum_power_enable[s]);
      end
    end
  end

  function automatic logic signed [39:0] accumulate(
    input logic signed [39:0]          total,
    input logic signed [SUM_WIDTH-1:0] term,
    input logic                        clear,
    input logic                        enable
  );
    logic signed [40:0] base;
    logic signed [40:0] next;
    base = clear ? 41'sd0 : 41'(total);
    next = base + 41'(term);
    if (!enable) begin
      accumulate = base[39:0];
    end else if (next[40] != next[39]) begin
      accumulate = next[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end else begin
      accumulate = next[39:0];
    end
  endfunction

  for (genvar s = 1; s < 4; s++) begin : g_corr_out
    assign corr_re[40*(s-1) +: 40] = accumulator_re[s];
    assign corr_im[40*(s-1) +: 40] = accumulator_im[s];
  end

  for (genvar s = 0; s < 4; s++) begin : g_power_out
    assign power[40*s +: 40] = accumulator_power[s];
  end

  // -------------------------------------------------------------------------
  // Completion and activity
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_done <= 1'b0;
    end else begin
      corr_done <= sum_valid & sum_last;
    end
  end

  always_comb begin
    busy = corr_word | split_busy | sum_valid | corr_done;
    for (int k = 0; k < LANE_LATENCY; k++) begin
      busy = busy | tag_valid[k];
    end
  end

endmodule
