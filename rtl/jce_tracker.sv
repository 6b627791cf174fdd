// ---------------------------------------------------------------------------
// jce_tracker.sv  Window decisions, Kalman phase tracking, cos/sin
// ---------------------------------------------------------------------------

module jce_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         tile_start,
  input  logic [15:0]  threshold,
  input  logic [31:0]  kalman_q_phase,
  input  logic [31:0]  kalman_q_step,
  input  logic [31:0]  kalman_r,
  input  logic [31:0]  kalman_p_step,
  input  logic [1:0]   slots_m1,
  input  logic         corr_done,
  input  logic [119:0] corr_re,
  input  logic [119:0] corr_im,
  input  logic [159:0] power,
  output logic         track_done,
  output logic [3:0]   window_start_mask,
  output logic [127:0] slot_phase,
  output logic [127:0] slot_step,
  output logic [63:0]  slot_rho,
  output logic [47:0]  slot_cos,
  output logic [47:0]  slot_sin,
  output logic         busy
);

  localparam logic [15:0] GAIN_INVERSE = 16'd39797;
  localparam logic [31:0] VARIANCE_MAX = 32'hFFFF_FFFF;
  localparam logic [11:0] COSINE_ZERO  = 12'd2047;

  // -------------------------------------------------------------------------
  // State machine encoding
  // -------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    GAIN_PREDICT,
    GAIN_SUM,
    GAIN_TOTAL,
    GAIN_DIVIDE_PHASE,
    GAIN_DIVIDE_STEP,
    GAIN_SCALE,
    WAIT_CORR,
    VECTOR,
    MAGNITUDE,
    DIVIDE,
    KALMAN,
    ROTATE
  } state_t;

  state_t     state;
  logic [2:0] cycle;
  logic [1:0] update;
  logic [1:0] slot;
  logic [1:0] lane;
  logic       corr_pending;
  logic       corr_ready;

  assign lane       = slot - 2'd1;
  assign corr_ready = corr_done || corr_pending;

  // -------------------------------------------------------------------------
  // Settings snapshot
  // -------------------------------------------------------------------------

  logic [15:0] threshold_held;
  logic [31:0] q_phase;
  logic [31:0] q_step;
  logic [31:0] noise;
  logic [1:0]  slots_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_held <= 16'd0;
      q_phase        <= 32'd0;
      q_step         <= 32'd0;
      noise          <= 32'd0;
    end else if (tile_start) begin
      threshold_held <= threshold;
      q_phase        <= kalman_q_phase;
      q_step         <= kalman_q_step;
      noise          <= kalman_r;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_held <= 2'd0;
    end else if (corr_done) begin
      slots_held <= slots_m1;
    end
  end

  // -------------------------------------------------------------------------
  // Narrowing to the CORDIC width
  // -------------------------------------------------------------------------

  logic signed [23:0] narrow_re    [3];
  logic signed [23:0] narrow_im    [3];
  logic        [23:0] narrow_power [4];

  function automatic logic [23:0] saturate_signed(input logic [39:0] value);
    if (!value[39] && value[38:23] != 16'h0000) begin
      return 24'h7F_FFFF;
    end else if (value[39] && value[38:23] != 16'hFFFF) begin
      return 24'h80_0000;
    end
    return value[23:0];
  endfunction

  function automatic logic [23:0] clamp_power(input logic [39:0] value);
    if (value[39]) begin
      return 24'd0;
    end else if (value[38:24] != 15'd0) begin
      return 24'hFF_FFFF;
    end
    return value[23:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      narrow_re[j] = saturate_signed(corr_re[40 * j +: 40]);
      narrow_im[j] = saturate_signed(corr_im[40 * j +: 40]);
    end
    for (int j = 0; j < 4; j++) begin
      narrow_power[j] = clamp_power(power[40 * j +: 40]);
    end
  end

  // -------------------------------------------------------------------------
  // Power sums of the slot pairs
  // -------------------------------------------------------------------------

  logic [24:0] denominator [3];

  always_ff @(posedge clk) begin
    if (state == WAIT_CORR && corr_ready) begin
      for (int j = 0; j < 3; j++) begin
        denominator[j] <= {1'b0, narrow_power[j]} + {1'b0, narrow_power[j + 1]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // CORDIC per slot pair
  // -------------------------------------------------------------------------

  logic               load_vector;
  logic               load_rotate;
  logic               cordic_done [3];
  logic signed [31:0] cordic_x    [3];
  logic signed [31:0] cordic_y    [3];
  logic signed [31:0] cordic_z    [3];
  logic signed [31:0] phase_reg   [1:3];
  logic signed [31:0] step_reg    [1:3];

  assign load_vector = state == WAIT_CORR && corr_ready;
  assign load_rotate = state == ROTATE && cycle == 3'd0;

  for (genvar j = 0; j < 3; j++) begin : g_cordic
    jce_cordic u_cordic (
      .clk         (clk),
      .rst         (rst),
      .load_vector (load_vector),
      .load_rotate (load_rotate),
      .real_in     (narrow_re[j]),
      .imag_in     (narrow_im[j]),
      .phase_in    (phase_reg[j + 1]),
      .done        (cordic_done[j]),
      .x           (cordic_x[j]),
      .y           (cordic_y[j]),
      .z           (cordic_z[j])
    );
  end

  // -------------------------------------------------------------------------
  // Shared multiplier
  // -------------------------------------------------------------------------

  logic signed [32:0] multiplicand;
  logic        [15:0] factor;
  logic signed [34:0] product;
  logic signed [31:0] product_saturated;
  logic        [31:0] predicted_a;
  logic        [31:0] predicted_b;
  logic        [31:0] predicted_c;
  logic        [15:0] gain_phase [3];
  logic        [15:0] gain_step  [3];
  logic signed [31:0] innovation;
  logic        [15:0] phase_gain;
  logic        [15:0] step_gain;
  logic        [15:0] update_phase_gain;
  logic        [15:0] update_step_gain;

  always_comb begin
    case (update)
      2'd0: begin
        update_phase_gain = gain_phase[0];
        update_step_gain  = gain_step[0];
      end
      2'd1: begin
        update_phase_gain = gain_phase[1];
        update_step_gain  = gain_step[1];
      end
      default: begin
        update_phase_gain = gain_phase[2];
        update_step_gain  = gain_step[2];
      end
    endcase
  end

  always_comb begin
    multiplicand = 33'sd0;
    factor       = 16'd0;
    case (state)
      GAIN_SCALE: begin
        multiplicand = {1'b0, cycle == 3'd0 ? predicted_a : predicted_b};
        factor       = cycle == 3'd2 ? update_step_gain : update_phase_gain;
      end
      MAGNITUDE: begin
        case (cycle)
          3'd0:    multiplicand = {cordic_x[0][31], cordic_x[0]};
          3'd1:    multiplicand = {cordic_x[1][31], cordic_x[1]};
          default: multiplicand = {cordic_x[2][31], cordic_x[2]};
        endcase
        factor = GAIN_INVERSE;
      end
      KALMAN: begin
        multiplicand = {innovation[31], innovation};
        factor       = cycle == 3'd3 ? step_gain : phase_gain;
      end
      default: begin
      end
    endcase
  end

  jce_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand),
    .factor       (factor),
    .product      (product)
  );

  always_comb begin
    if (product > 35'sh0_7FFF_FFFF) begin
      product_saturated = 32'sh7FFF_FFFF;
    end else if (product < -35'sh0_8000_0000) begin
      product_saturated = -32'sh8000_0000;
    end else begin
      product_saturated = product[31:0];
    end
  end

  // -------------------------------------------------------------------------
  // Dividers, gains on the first and rho on all three
  // -------------------------------------------------------------------------

  logic [31:0] innovation_variance;
  logic [31:0] gain_numerator;
  logic        divider_start [3];
  logic [31:0] divider_high  [3];
  logic [16:0] divider_low   [3];
  logic [31:0] divider_base  [3];
  logic        divider_done  [3];
  logic [15:0] quotient      [3];
  logic        gain_dividing;

  assign gain_dividing  = state == GAIN_DIVIDE_PHASE || state == GAIN_DIVIDE_STEP;
  assign gain_numerator = state == GAIN_DIVIDE_PHASE ? predicted_a : predicted_b;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      divider_start[j] = state == MAGNITUDE && cycle == 3'(4 + j);
      divider_high[j]  = {8'd0, product[30:7]};
      divider_low[j]   = {product[6:0], 10'd0};
      divider_base[j]  = {7'd0, denominator[j]};
    end
    if (gain_dividing) begin
      divider_start[0] = cycle == 3'd0;
      divider_high[0]  = {1'b0, gain_numerator[31:1]};
      divider_low[0]   = {gain_numerator[0], 16'd0};
      divider_base[0]  = innovation_variance;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_divider
    jce_divider u_divider (
      .clk           (clk),
      .rst           (rst),
      .start         (divider_start[j]),
      .dividend_high (divider_high[j]),
      .dividend_low  (divider_low[j]),
      .divisor       (divider_base[j]),
      .done          (divider_done[j]),
      .quotient      (quotient[j])
    );
  end

  // -------------------------------------------------------------------------
  // Covariance arithmetic
  // -------------------------------------------------------------------------

  logic [31:0] covariance_a;
  logic [31:0] covariance_b;
  logic [31:0] covariance_c;
  logic [33:0] sum_ab;
  logic [32:0] sum_cq;
  logic [32:0] sum_bc;
  logic [32:0] sum_cs;
  logic [32:0] sum_predicted;
  logic [32:0] sum_noise;
  logic [31:0] scaled_base;
  logic [34:0] reduced;
  logic [31:0] reduced_clamped;

  assign sum_ab        = {2'b0, covariance_a} + {1'b0, covariance_b, 1'b0};
  assign sum_cq        = {1'b0, covariance_c} + {1'b0, q_phase};
  assign sum_bc        = {1'b0, covariance_b} + {1'b0, covariance_c};
  assign sum_cs        = {1'b0, covariance_c} + {1'b0, q_step};
  assign sum_predicted = {1'b0, predicted_a} + {1'b0, innovation_variance};
  assign sum_noise     = {1'b0, predicted_a} + {1'b0, noise};

  always_comb begin
    case (cycle)
      3'd4:    scaled_base = predicted_a;
      3'd5:    scaled_base = predicted_b;
      default: scaled_base = predicted_c;
    endcase
  end

  assign reduced         = {3'b0, scaled_base} - product;
  assign reduced_clamped = reduced[34] ? 32'd0 : reduced[31:0];

  // -------------------------------------------------------------------------
  // Kalman state arithmetic
  // -------------------------------------------------------------------------

  logic [15:0]        rho_value;
  logic               opens;
  logic               opening;
  logic               slot_used;
  logic [1:0]         position;
  logic [15:0]        position_phase_gain;
  logic [15:0]        position_step_gain;
  logic signed [31:0] measured;
  logic signed [31:0] predicted;
  logic signed [31:0] angle;
  logic signed [31:0] previous_phase;
  logic signed [31:0] previous_step;
  logic [15:0]        rho_reg    [1:3];
  logic [3:1]         window_reg;

  always_comb begin
    case (lane)
      2'd0: begin
        rho_value = quotient[0];
        angle     = cordic_z[0];
      end
      2'd1: begin
        rho_value = quotient[1];
        angle     = cordic_z[1];
      end
      default: begin
        rho_value = quotient[2];
        angle     = cordic_z[2];
      end
    endcase
  end

  always_comb begin
    case (slot)
      2'd2: begin
        previous_phase = phase_reg[1];
        previous_step  = step_reg[1];
      end
      2'd3: begin
        previous_phase = phase_reg[2];
        previous_step  = step_reg[2];
      end
      default: begin
        previous_phase = 32'sd0;
        previous_step  = 32'sd0;
      end
    endcase
  end

  always_comb begin
    case (position)
      2'd0: begin
        position_phase_gain = gain_phase[0];
        position_step_gain  = gain_step[0];
      end
      2'd1: begin
        position_phase_gain = gain_phase[1];
        position_step_gain  = gain_step[1];
      end
      default: begin
        position_phase_gain = gain_phase[2];
        position_step_gain  = gain_step[2];
      end
    endcase
  end

  assign opens     = rho_value < threshold_held;
  assign slot_used = slot <= slots_held;

  // -------------------------------------------------------------------------
  // cos and sin rounding
  // -------------------------------------------------------------------------

  function automatic logic [11:0] round_sine(input logic signed [31:0] value);
    logic signed [31:0] offset;
    logic signed [13:0] rounded;
    offset  = value + 32'sd131072 - {31'd0, value[31]};
    rounded = offset[31:18];
    if (rounded > 14'sd2047) begin
      return 12'h7FF;
    end else if (rounded < -14'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // -------------------------------------------------------------------------
  // State machine
  // -------------------------------------------------------------------------

  logic [11:0] cos_reg [1:3];
  logic [11:0] sin_reg [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= IDLE;
      cycle               <= 3'd0;
      update              <= 2'd0;
      slot                <= 2'd1;
      corr_pending        <= 1'b0;
      track_done          <= 1'b0;
      covariance_a        <= 32'd0;
      covariance_b        <= 32'd0;
      covariance_c        <= 32'd0;
      predicted_a         <= 32'd0;
      predicted_b         <= 32'd0;
      predicted_c         <= 32'd0;
      innovation_variance <= 32'd0;
      position            <= 2'd0;
      opening             <= 1'b0;
      measured            <= 32'sd0;
      predicted           <= 32'sd0;
      innovation          <= 32'sd0;
      phase_gain          <= 16'd0;
      step_gain           <= 16'd0;
      window_reg          <= 3'd0;
      for (int j = 0; j < 3; j++) begin
        gain_phase[j] <= 16'd0;
        gain_step[j]  <= 16'd0;
      end
      for (int s = 1; s <= 3; s++) begin
        phase_reg[s] <= 32'sd0;
        step_reg[s]  <= 32'sd0;
        rho_reg[s]   <= 16'd0;
        cos_reg[s]   <= 12'd0;
        sin_reg[s]   <= 12'd0;
      end
    end else begin
      track_done <= 1'b0;
      cycle      <= cycle == 3'd7 ? cycle : cycle + 3'd1;

      if (corr_done) begin
        corr_pending <= state != IDLE && state != WAIT_CORR;
      end

      case (state)

        // Gain recursion, one window position per pass
        GAIN_PREDICT: begin
          predicted_a         <= sum_ab[33:32] != 2'd0 ? VARIANCE_MAX : sum_ab[31:0];
          innovation_variance <= sum_cq[32] ? VARIANCE_MAX : sum_cq[31:0];
          predicted_b         <= sum_bc[32] ? VARIANCE_MAX : sum_bc[31:0];
          predicted_c         <= sum_cs[32] ? VARIANCE_MAX : sum_cs[31:0];
          state               <= GAIN_SUM;
        end

        GAIN_SUM: begin
          predicted_a <= sum_predicted[32] ? VARIANCE_MAX : sum_predicted[31:0];
          state       <= GAIN_TOTAL;
        end

        GAIN_TOTAL: begin
          innovation_variance <= sum_noise[32] ? VARIANCE_MAX : sum_noise[31:0];
          state               <= GAIN_DIVIDE_PHASE;
          cycle               <= 3'd0;
        end

        GAIN_DIVIDE_PHASE: begin
          if (divider_done[0]) begin
            gain_phase[update] <= quotient[0];
            state              <= GAIN_DIVIDE_STEP;
            cycle              <= 3'd0;
          end
        end

        GAIN_DIVIDE_STEP: begin
          if (divider_done[0]) begin
            gain_step[update] <= quotient[0];
            state             <= GAIN_SCALE;
            cycle             <= 3'd0;
          end
        end

        GAIN_SCALE: begin
          case (cycle)
            3'd4: covariance_a <= reduced_clamped;
            3'd5: covariance_b <= reduced_clamped;
            3'd6: covariance_c <= reduced_clamped;
            default: begin
            end
          endcase
          if (cycle == 3'd6) begin
            update <= update + 2'd1;
            state  <= update == 2'd2 ? WAIT_CORR : GAIN_PREDICT;
          end
        end

        // Correlation angles and magnitudes
        WAIT_CORR: begin
          if (corr_ready) begin
            corr_pending <= 1'b0;
            state        <= VECTOR;
          end
        end

        VECTOR: begin
          if (cordic_done[0]) begin
            state <= MAGNITUDE;
            cycle <= 3'd0;
          end
        end

        MAGNITUDE: begin
          if (cycle == 3'd6) begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (divider_done[0]) begin
            state    <= KALMAN;
            cycle    <= 3'd0;
            slot     <= 2'd1;
            position <= 2'd0;
            measured <= 32'sd0;
          end
        end

        // Window decision and filter update of one slot
        KALMAN: begin
          case (cycle)
            3'd0: begin
              window_reg[slot] <= slot_used && opens;
              rho_reg[slot]    <= slot_used ? rho_value : 16'd0;
              opening          <= opens;
              measured         <= opens ? 32'sd0 : measured + angle;
              predicted        <= opens ? 32'sd0 : previous_phase + previous_step;
              phase_gain       <= opens ? 16'd0 : position_phase_gain;
              step_gain        <= opens ? 16'd0 : position_step_gain;
              position         <= opens ? 2'd0 : position + 2'd1;
            end
            3'd1: begin
              innovation <= measured - predicted;
            end
            3'd6: begin
              phase_reg[slot] <= slot_used ? predicted + product_saturated : 32'sd0;
            end
            3'd7: begin
              step_reg[slot] <= slot_used && !opening ? previous_step + product_saturated : 32'sd0;
              cycle          <= 3'd0;
              slot           <= slot + 2'd1;
              if (slot == 2'd3) begin
                state <= ROTATE;
              end
            end
            default: begin
            end
          endcase
        end

        // cos and sin of the filtered phases
        ROTATE: begin
          if (cycle != 3'd0 && cordic_done[0]) begin
            for (int s = 1; s <= 3; s++) begin
              cos_reg[s] <= s <= slots_held ? round_sine(cordic_x[s - 1]) : 12'd0;
              sin_reg[s] <= s <= slots_held ? round_sine(cordic_y[s - 1]) : 12'd0;
            end
            track_done <= 1'b1;
            state      <= IDLE;
          end
        end

        default: begin
        end

      endcase

      if (tile_start) begin
        state        <= GAIN_PREDICT;
        update       <= 2'd0;
        corr_pending <= 1'b0;
        covariance_a <= 32'd0;
        covariance_b <= 32'd0;
        covariance_c <= kalman_p_step;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  assign window_start_mask = {window_reg, 1'b1};
  assign slot_phase        = {phase_reg[3], phase_reg[2], phase_reg[1], 32'd0};
  assign slot_step         = {step_reg[3], step_reg[2], step_reg[1], 32'd0};
  assign slot_rho          = {rho_reg[3], rho_reg[2], rho_reg[1], 16'd0};
  assign slot_cos          = {cos_reg[3], cos_reg[2], cos_reg[1], COSINE_ZERO};
  assign slot_sin          = {sin_reg[3], sin_reg[2], sin_reg[1], 12'd0};
  assign busy              = state != IDLE || track_done;

endmodule
