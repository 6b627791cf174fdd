// ---------------------------------------------------------------------------
// jce_cordic.sv  Iterative CORDIC for vectoring and rotation
// ---------------------------------------------------------------------------

module jce_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               load_vector,
  input  logic               load_rotate,
  input  logic signed [23:0] real_in,
  input  logic signed [23:0] imag_in,
  input  logic signed [31:0] phase_in,
  output logic               done,
  output logic signed [31:0] x,
  output logic signed [31:0] y,
  output logic signed [31:0] z
);

  localparam int          ITERATIONS     = 20;
  localparam logic [31:0] ROTATION_START = 32'd326016437;

  // -------------------------------------------------------------------------
  // Angle table, binary angles of atan(2^-i)
  // -------------------------------------------------------------------------

  logic [4:0]  count;
  logic [31:0] angle;

  always_comb begin
    case (count)
      5'd0:    angle = 32'd536870912;
      5'd1:    angle = 32'd316933406;
      5'd2:    angle = 32'd167458907;
      5'd3:    angle = 32'd85004756;
      5'd4:    angle = 32'd42667331;
      5'd5:    angle = 32'd21354465;
      5'd6:    angle = 32'd10679838;
      5'd7:    angle = 32'd5340245;
      5'd8:    angle = 32'd2670163;
      5'd9:    angle = 32'd1335087;
      5'd10:   angle = 32'd667544;
      5'd11:   angle = 32'd333772;
      5'd12:   angle = 32'd166886;
      5'd13:   angle = 32'd83443;
      5'd14:   angle = 32'd41722;
      5'd15:   angle = 32'd20861;
      5'd16:   angle = 32'd10430;
      5'd17:   angle = 32'd5215;
      5'd18:   angle = 32'd2608;
      default: angle = 32'd1304;
    endcase
  end

  // -------------------------------------------------------------------------
  // Pre-rotation
  // -------------------------------------------------------------------------

  logic signed [31:0] vector_x;
  logic signed [31:0] vector_y;
  logic               vector_flip;
  logic               rotate_flip;

  assign vector_x    = {{2{real_in[23]}}, real_in, 6'd0};
  assign vector_y    = {{2{imag_in[23]}}, imag_in, 6'd0};
  assign vector_flip = real_in[23];
  assign rotate_flip = phase_in[31] ^ phase_in[30];

  // -------------------------------------------------------------------------
  // Micro-rotation
  // -------------------------------------------------------------------------

  logic               active;
  logic               rotating;
  logic               clockwise;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;

  assign x_shifted = x >>> count;
  assign y_shifted = y >>> count;
  assign clockwise = rotating ? z[31] : !y[31];

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      rotating <= 1'b0;
      count    <= 5'd0;
      done     <= 1'b0;
    end else begin
      done <= active && count == 5'(ITERATIONS - 1);
      if (load_vector || load_rotate) begin
        active   <= 1'b1;
        rotating <= load_rotate;
        count    <= 5'd0;
      end else if (active) begin
        active <= count != 5'(ITERATIONS - 1);
        count  <= count + 5'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Datapath
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (load_vector) begin
      x <= vector_flip ? -vector_x : vector_x;
      y <= vector_flip ? -vector_y : vector_y;
      z <= {vector_flip, 31'd0};
    end else if (load_rotate) begin
      x <= rotate_flip ? -ROTATION_START : ROTATION_START;
      y <= 32'sd0;
      z <= {phase_in[31] ^ rotate_flip, phase_in[30:0]};
    end else if (active) begin
      if (clockwise) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
  end

endmodule
