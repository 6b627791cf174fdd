// ---------------------------------------------------------------------------
// jce_comb_lane.sv  Derotation and window average of one lane
// ---------------------------------------------------------------------------

module jce_comb_lane #(
  parameter int STEPS = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     estimate_valid,
  input  logic [$clog2(2*STEPS)-1:0] estimate_index,
  input  logic                     word_first,
  input  logic                     word_last,
  input  logic [1:0]               word_window_len,
  input  logic [31:0]              estimate_data,
  input  logic                     rotation_load,
  input  logic [11:0]              rotation_cos,
  input  logic [11:0]              rotation_sin,
  output logic [31:0]              out_data
);

  localparam int TOTALS      = 2 * STEPS;
  localparam int INDEX_WIDTH = $clog2(TOTALS);

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------

  // The cos/sin pair loads with the first estimate of a word and holds for the
  // estimates that follow from the same word.
  logic                   input_valid;
  logic [INDEX_WIDTH-1:0] input_index;
  logic                   input_first;
  logic                   input_last;
  logic [1:0]             input_length;
  logic [31:0]            input_estimate;
  logic [11:0]            input_cos;
  logic [11:0]            input_sin;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_index    <= estimate_index;
    input_first    <= word_first;
    input_last     <= word_last;
    input_length   <= word_window_len;
    input_estimate <= estimate_data;
  end

  always_ff @(posedge clk) begin
    if (rotation_load) begin
      input_cos <= rotation_cos;
      input_sin <= rotation_sin;
    end
  end

  // -------------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------------

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [11:0] cos_value;
  logic signed [11:0] sin_value;

  assign sample_re = input_estimate[15:0];
  assign sample_im = input_estimate[31:16];
  assign cos_value = input_cos;
  assign sin_value = input_sin;

  logic                   product_valid;
  logic [INDEX_WIDTH-1:0] product_index;
  logic                   product_first;
  logic                   product_last;
  logic [1:0]             product_length;
  logic signed [27:0]     product_rc;
  logic signed [27:0]     product_is;
  logic signed [27:0]     product_ic;
  logic signed [27:0]     product_rs;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index  <= input_index;
    product_first  <= input_first;
    product_last   <= input_last;
    product_length <= input_length;
    product_rc     <= sample_re * cos_value;
    product_is     <= sample_im * sin_value;
    product_ic     <= sample_im * cos_value;
    product_rs     <= sample_re * sin_value;
  end

  // -------------------------------------------------------------------------
  // Sums and rounding decision
  // -------------------------------------------------------------------------

  logic signed [28:0] rotated_re;
  logic signed [28:0] rotated_im;

  assign rotated_re = 29'(product_rc) + 29'(product_is);
  assign rotated_im = 29'(product_ic) - 29'(product_rs);

  logic                   quotient_valid;
  logic [INDEX_WIDTH-1:0] quotient_index;
  logic                   quotient_first;
  logic                   quotient_last;
  logic [1:0]             quotient_length;
  logic signed [17:0]     quotient_re;
  logic signed [17:0]     quotient_im;
  logic                   round_re;
  logic                   round_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    quotient_index  <= product_index;
    quotient_first  <= product_first;
    quotient_last   <= product_last;
    quotient_length <= product_length;
    quotient_re     <= rotated_re[28:11];
    quotient_im     <= rotated_im[28:11];
    round_re        <= rotated_re[10] & (~rotated_re[28] | (|rotated_re[9:0]));
    round_im        <= rotated_im[10] & (~rotated_im[28] | (|rotated_im[9:0]));
  end

  // -------------------------------------------------------------------------
  // Round and saturate to 16 bits
  // -------------------------------------------------------------------------

  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  assign rounded_re = quotient_re + 18'(round_re);
  assign rounded_im = quotient_im + 18'(round_im);

  logic                   term_valid;
  logic [INDEX_WIDTH-1:0] term_index;
  logic                   term_first;
  logic                   term_last;
  logic [1:0]             term_length;
  logic signed [15:0]     term_re;
  logic signed [15:0]     term_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_index  <= quotient_index;
    term_first  <= quotient_first;
    term_last   <= quotient_last;
    term_length <= quotient_length;
    term_re     <= saturate16(19'(rounded_re));
    term_im     <= saturate16(19'(rounded_im));
  end

  // -------------------------------------------------------------------------
  // Window accumulators
  // -------------------------------------------------------------------------

  // Eight terms of 16 bits never reach the saturation arm of 19 bits, which
  // is built all the same.
  logic signed [18:0] window_re [TOTALS];
  logic signed [18:0] window_im [TOTALS];
  logic signed [18:0] next_re;
  logic signed [18:0] next_im;

  assign next_re = term_first ? 19'(term_re) : accumulate(window_re[term_index], term_re);
  assign next_im = term_first ? 19'(term_im) : accumulate(window_im[term_index], term_im);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      window_re[term_index] <= next_re;
      window_im[term_index] <= next_im;
    end
  end

  logic               total_valid;
  logic [1:0]         total_length;
  logic signed [18:0] total_re;
  logic signed [18:0] total_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= term_valid & term_last;
    end
  end

  always_ff @(posedge clk) begin
    total_length <= term_length;
    total_re     <= next_re;
    total_im     <= next_im;
  end

  // -------------------------------------------------------------------------
  // Scale by the reciprocal of twice the window length
  // -------------------------------------------------------------------------

  // Lengths 1, 2, 3 and 4 multiply by 32768, 16384, 10923 and 8192. The
  // factor 10923 is split as 10880 + 43 into two registered parts, so the
  // constant product does not hold the stage.
  logic               scaled_valid;
  logic signed [34:0] scaled_high_re;
  logic signed [34:0] scaled_high_im;
  logic signed [24:0] scaled_low_re;
  logic signed [24:0] scaled_low_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_high_re <= scale_high(total_re, total_length);
    scaled_high_im <= scale_high(total_im, total_length);
    scaled_low_re  <= scale_low(total_re, total_length);
    scaled_low_im  <= scale_low(total_im, total_length);
  end

  // -------------------------------------------------------------------------
  // Round and saturate to 16 bits
  // -------------------------------------------------------------------------

  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;
  logic               average_round_re;
  logic               average_round_im;
  logic signed [18:0] average_re;
  logic signed [18:0] average_im;

  assign scaled_re        = scaled_high_re + 35'(scaled_low_re);
  assign scaled_im        = scaled_high_im + 35'(scaled_low_im);
  assign average_round_re = scaled_re[15] & (~scaled_re[34] | (|scaled_re[14:0]));
  assign average_round_im = scaled_im[15] & (~scaled_im[34] | (|scaled_im[14:0]));
  assign average_re       = scaled_re[34:16] + 19'(average_round_re);
  assign average_im       = scaled_im[34:16] + 19'(average_round_im);

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      out_data[15:0]  <= saturate16(average_re);
      out_data[31:16] <= saturate16(average_im);
    end
  end

  // -------------------------------------------------------------------------
  // Arithmetic helpers
  // -------------------------------------------------------------------------

  function automatic logic signed [18:0] accumulate(
    input logic signed [18:0] total,
    input logic signed [15:0] term
  );
    logic signed [19:0] sum;
    sum = 20'(total) + 20'(term);
    if (sum[19] != sum[18]) begin
      accumulate = sum[19] ? {1'b1, 18'd0} : {1'b0, {18{1'b1}}};
    end else begin
      accumulate = sum[18:0];
    end
  endfunction

  function automatic logic signed [34:0] scale_high(
    input logic signed [18:0] total,
    input logic [1:0]         length
  );
    case (length)
      2'd1:    scale_high = 35'(total) <<< 15;
      2'd2:    scale_high = 35'(total) <<< 14;
      2'd3:    scale_high = (35'(total) <<< 13) + (35'(total) <<< 11) + (35'(total) <<< 9) + (35'(total) <<< 7);
      default: scale_high = 35'(total) <<< 13;
    endcase
  endfunction

  function automatic logic signed [24:0] scale_low(
    input logic signed [18:0] total,
    input logic [1:0]         length
  );
    if (length == 2'd3) begin
      scale_low = (25'(total) <<< 5) + (25'(total) <<< 3) + (25'(total) <<< 1) + 25'(total);
    end else begin
      scale_low = '0;
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

endmodule
