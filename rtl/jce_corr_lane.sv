// ---------------------------------------------------------------------------
// jce_corr_lane.sv  Lag product and power of one lane
// ---------------------------------------------------------------------------

module jce_corr_lane #(
  parameter int HISTORY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        estimate_valid,
  input  logic [31:0] estimate_data,
  output logic [11:0] lag_re,
  output logic [11:0] lag_im,
  output logic [11:0] power
);

  // -------------------------------------------------------------------------
  // Input register and history of the same subcarrier
  // -------------------------------------------------------------------------

  // The two antennas of a pair alternate on every word, and a word brings
  // HISTORY / 2 estimates to each lane, so the previous-slot estimate of the
  // same antenna and subcarrier is always HISTORY estimates back. The history
  // shifts on correlation estimates only, so no select sits before the
  // products.
  logic        input_valid;
  logic [31:0] input_estimate;
  logic [31:0] history [HISTORY];

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_estimate <= estimate_data;
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      history[0] <= input_estimate;
      for (int k = 1; k < HISTORY; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------------

  logic signed [15:0] current_re;
  logic signed [15:0] current_im;
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;

  assign current_re  = input_estimate[15:0];
  assign current_im  = input_estimate[31:16];
  assign previous_re = history[HISTORY-1][15:0];
  assign previous_im = history[HISTORY-1][31:16];

  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_ri;
  logic signed [31:0] square_re;
  logic signed [31:0] square_im;

  always_ff @(posedge clk) begin
    product_rr <= current_re * previous_re;
    product_ii <= current_im * previous_im;
    product_ir <= current_im * previous_re;
    product_ri <= current_re * previous_im;
    square_re  <= current_re * current_re;
    square_im  <= current_im * current_im;
  end

  // -------------------------------------------------------------------------
  // Sums and rounding decision
  // -------------------------------------------------------------------------

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] sum_power;

  assign sum_re    = 33'(product_rr) + 33'(product_ii);
  assign sum_im    = 33'(product_ir) - 33'(product_ri);
  assign sum_power = 33'(square_re) + 33'(square_im);

  // Half away from zero: a negative sum rounds up only above the half.
  logic signed [12:0] quotient_re;
  logic signed [12:0] quotient_im;
  logic signed [12:0] quotient_power;
  logic               round_re;
  logic               round_im;
  logic               round_power;

  always_ff @(posedge clk) begin
    quotient_re    <= sum_re[32:20];
    quotient_im    <= sum_im[32:20];
    quotient_power <= sum_power[32:20];
    round_re       <= sum_re[19] & (~sum_re[32] | (|sum_re[18:0]));
    round_im       <= sum_im[19] & (~sum_im[32] | (|sum_im[18:0]));
    round_power    <= sum_power[19] & (~sum_power[32] | (|sum_power[18:0]));
  end

  // -------------------------------------------------------------------------
  // Round and saturate to 12 bits
  // -------------------------------------------------------------------------

  logic signed [12:0] rounded_re;
  logic signed [12:0] rounded_im;
  logic signed [12:0] rounded_power;

  assign rounded_re    = quotient_re + 13'(round_re);
  assign rounded_im    = quotient_im + 13'(round_im);
  assign rounded_power = quotient_power + 13'(round_power);

  always_ff @(posedge clk) begin
    lag_re <= saturate12(rounded_re);
    lag_im <= saturate12(rounded_im);
    power  <= saturate12(rounded_power);
  end

  function automatic logic [11:0] saturate12(input logic signed [12:0] value);
    if (value[12] != value[11]) begin
      saturate12 = value[12] ? 12'h800 : 12'h7ff;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

endmodule
