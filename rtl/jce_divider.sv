// ---------------------------------------------------------------------------
// jce_divider.sv  Restoring divider with rounded 16-bit quotient
// ---------------------------------------------------------------------------

module jce_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] dividend_high,
  input  logic [16:0] dividend_low,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------

  logic       active;
  logic       rounding;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      rounding <= 1'b0;
      count    <= 5'd0;
      done     <= 1'b0;
    end else begin
      done     <= rounding;
      rounding <= active && count == 5'd16;
      if (start) begin
        active <= 1'b1;
        count  <= 5'd0;
      end else if (active) begin
        active <= count != 5'd16;
        count  <= count + 5'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Quotient bits
  // -------------------------------------------------------------------------

  // A dividend whose upper part already reaches the divisor gives a quotient
  // of 2^17 or more, so the quotient is forced to its maximum at the start.
  logic [31:0] divisor_held;
  logic [31:0] remainder;
  logic [16:0] low_bits;
  logic [16:0] twice_quotient;
  logic        saturated;
  logic [32:0] shifted;
  logic [33:0] difference;
  logic        fits;

  assign shifted    = {remainder, low_bits[16]};
  assign difference = {1'b0, shifted} - {2'b0, divisor_held};
  assign fits       = !difference[33];

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held   <= divisor;
      remainder      <= dividend_high;
      low_bits       <= dividend_low;
      twice_quotient <= 17'd0;
      saturated      <= dividend_high >= divisor;
    end else if (active) begin
      remainder      <= fits ? difference[31:0] : shifted[31:0];
      low_bits       <= {low_bits[15:0], 1'b0};
      twice_quotient <= {twice_quotient[15:0], fits};
    end
  end

  // -------------------------------------------------------------------------
  // Rounding
  // -------------------------------------------------------------------------

  logic [17:0] incremented;

  assign incremented = {1'b0, twice_quotient} + 18'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient <= 16'd0;
    end else if (rounding) begin
      quotient <= saturated || incremented[17] ? 16'hFFFF : incremented[16:1];
    end
  end

endmodule
