// ---------------------------------------------------------------------------
// jce_multiplier.sv  Pipelined 33 by 16 multiply, rounded Q15
// ---------------------------------------------------------------------------

module jce_multiplier (
  input  logic               clk,
  input  logic signed [32:0] multiplicand,
  input  logic        [15:0] factor,
  output logic signed [34:0] product
);

  // -------------------------------------------------------------------------
  // Operands
  // -------------------------------------------------------------------------

  logic signed [32:0] multiplicand_held;
  logic        [15:0] factor_held;

  always_ff @(posedge clk) begin
    multiplicand_held <= multiplicand;
    factor_held       <= factor;
  end

  // -------------------------------------------------------------------------
  // Partial products
  // -------------------------------------------------------------------------

  logic signed [33:0] high_product;
  logic        [31:0] low_product;
  logic               negative;

  always_ff @(posedge clk) begin
    high_product <= $signed(multiplicand_held[32:16]) * $signed({1'b0, factor_held});
    low_product  <= multiplicand_held[15:0] * factor_held;
    negative     <= multiplicand_held[32];
  end

  // -------------------------------------------------------------------------
  // Rounding offset, half away from zero
  // -------------------------------------------------------------------------

  logic signed [33:0] high_held;
  logic        [32:0] low_rounded;

  always_ff @(posedge clk) begin
    high_held   <= high_product;
    low_rounded <= {1'b0, low_product} + 33'd16384 - {32'd0, negative};
  end

  // -------------------------------------------------------------------------
  // Sum
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product <= {high_held, 1'b0} + {17'd0, low_rounded[32:15]};
  end

endmodule
