diff --git a/rtl/dmrs_jce.sv b/rtl/dmrs_jce.sv
index 66d5c4c..1c16806 100644
--- a/rtl/dmrs_jce.sv
+++ b/rtl/dmrs_jce.sv
@@ -211,6 +211,7 @@ module dmrs_jce #(
   logic        count_error_event;
   logic        subcarrier_error_event;
   logic        tile_done;
+  logic [8:0]  saturation_flags;
   logic [15:0] threshold;
   logic [9:0]  coef_c0;
   logic [9:0]  coef_c1;
@@ -235,6 +236,7 @@ module dmrs_jce #(
     .count_error_event      (count_error_event),
     .subcarrier_error_event (subcarrier_error_event),
     .tile_done              (tile_done),
+    .saturation_flags       (saturation_flags),
     .threshold              (threshold),
     .coef_c0                (coef_c0),
     .coef_c1                (coef_c1),
@@ -401,6 +403,7 @@ module dmrs_jce #(
     .corr_re         (corr_re),
     .corr_im         (corr_im),
     .power           (power),
+    .saturation      (saturation_flags[1:0]),
     .busy            (correlator_busy)
   );
 
@@ -431,6 +434,7 @@ module dmrs_jce #(
     .slot_rho          (slot_rho),
     .slot_cos          (slot_cos),
     .slot_sin          (slot_sin),
+    .saturation        (saturation_flags[6:2]),
     .busy              (tracker_busy)
   );
 
@@ -470,6 +474,7 @@ module dmrs_jce #(
     .out_group       (combined_group),
     .out_window      (combined_window),
     .out_tile_last   (combined_tile_last),
+    .saturation      (saturation_flags[7]),
     .busy            (combiner_busy)
   );
 
@@ -499,6 +504,7 @@ module dmrs_jce #(
     .out_group     (smoothed_group),
     .out_window    (smoothed_window),
     .out_tile_last (smoothed_tile_last),
+    .saturation    (saturation_flags[8]),
     .busy          (smoother_busy)
   );
 
diff --git a/rtl/jce_comb_lane.sv b/rtl/jce_comb_lane.sv
index 400694f..39c8458 100644
--- a/rtl/jce_comb_lane.sv
+++ b/rtl/jce_comb_lane.sv
@@ -16,7 +16,8 @@ module jce_comb_lane #(
   input  logic                     rotation_load,
   input  logic [11:0]              rotation_cos,
   input  logic [11:0]              rotation_sin,
-  output logic [31:0]              out_data
+  output logic [31:0]              out_data,
+  output logic                     term_clipped
 );
 
   localparam int TOTALS      = 2 * STEPS;
@@ -168,6 +169,9 @@ module jce_comb_lane #(
     end
   end
 
+  // Out of range before saturation, for the unit's status flag
+  assign term_clipped = quotient_valid & (out_of_range(rounded_re) | out_of_range(rounded_im));
+
   always_ff @(posedge clk) begin
     term_index  <= quotient_index;
     term_first  <= quotient_first;
@@ -310,6 +314,10 @@ module jce_comb_lane #(
     end
   endfunction
 
+  function automatic logic out_of_range(input logic signed [17:0] value);
+    out_of_range = value > 18'sd32767 || value < -18'sd32768;
+  endfunction
+
   function automatic logic [15:0] saturate16(input logic signed [18:0] value);
     if (value > 19'sd32767) begin
       saturate16 = 16'h7fff;
diff --git a/rtl/jce_combiner.sv b/rtl/jce_combiner.sv
index c415b70..f93871b 100644
--- a/rtl/jce_combiner.sv
+++ b/rtl/jce_combiner.sv
@@ -27,6 +27,7 @@ module jce_combiner #(
   output logic [3:0]   out_group,
   output logic [1:0]   out_window,
   output logic         out_tile_last,
+  output logic         saturation,
   output logic         busy
 );
 
@@ -134,7 +135,8 @@ module jce_combiner #(
   // Lanes
   // -------------------------------------------------------------------------
 
-  logic [31:0] lane_data [LANES];
+  logic [31:0]      lane_data [LANES];
+  logic [LANES-1:0] lane_clipped;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     jce_comb_lane #(
@@ -151,10 +153,24 @@ module jce_combiner #(
       .rotation_load   (comb_word),
       .rotation_cos    (rotation_cos),
       .rotation_sin    (rotation_sin),
-      .out_data        (lane_data[i])
+      .out_data        (lane_data[i]),
+      .term_clipped    (lane_clipped[i])
     );
   end
 
+  // Registered with the derotated terms, one flag for every lane
+  logic derotated_saturated;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      derotated_saturated <= 1'b0;
+    end else begin
+      derotated_saturated <= |lane_clipped;
+    end
+  end
+
+  assign saturation = derotated_saturated;
+
   // -------------------------------------------------------------------------
   // Group tags
   // -------------------------------------------------------------------------
diff --git a/rtl/jce_corr_lane.sv b/rtl/jce_corr_lane.sv
index 2d09fed..6068350 100644
--- a/rtl/jce_corr_lane.sv
+++ b/rtl/jce_corr_lane.sv
@@ -11,7 +11,9 @@ module jce_corr_lane #(
   input  logic [31:0] estimate_data,
   output logic [11:0] lag_re,
   output logic [11:0] lag_im,
-  output logic [11:0] power
+  output logic [11:0] power,
+  output logic        lag_clipped,
+  output logic        power_clipped
 );
 
   // -------------------------------------------------------------------------
@@ -119,6 +121,10 @@ module jce_corr_lane #(
   assign rounded_im    = quotient_im + 13'(round_im);
   assign rounded_power = quotient_power + 13'(round_power);
 
+  // Out of range before saturation, for the unit's status flags
+  assign lag_clipped   = (rounded_re[12] != rounded_re[11]) | (rounded_im[12] != rounded_im[11]);
+  assign power_clipped = rounded_power[12] != rounded_power[11];
+
   always_ff @(posedge clk) begin
     lag_re <= saturate12(rounded_re);
     lag_im <= saturate12(rounded_im);
diff --git a/rtl/jce_correlator.sv b/rtl/jce_correlator.sv
index 7621ba0..d3b7c9c 100644
--- a/rtl/jce_correlator.sv
+++ b/rtl/jce_correlator.sv
@@ -17,6 +17,7 @@ module jce_correlator #(
   output logic [119:0]   corr_re,
   output logic [119:0]   corr_im,
   output logic [159:0]   power,
+  output logic [1:0]     saturation,
   output logic           busy
 );
 
@@ -85,6 +86,8 @@ module jce_correlator #(
   logic [11:0] lane_re    [LANES];
   logic [11:0] lane_im    [LANES];
   logic [11:0] lane_power [LANES];
+  logic [LANES-1:0] lane_lag_clipped;
+  logic [LANES-1:0] lane_power_clipped;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     jce_corr_lane #(
@@ -96,7 +99,9 @@ module jce_correlator #(
       .estimate_data  (step_data[32*i +: 32]),
       .lag_re         (lane_re[i]),
       .lag_im         (lane_im[i]),
-      .power          (lane_power[i])
+      .power          (lane_power[i]),
+      .lag_clipped    (lane_lag_clipped[i]),
+      .power_clipped  (lane_power_clipped[i])
     );
   end
 
@@ -133,6 +138,33 @@ module jce_correlator #(
     end
   end
 
+  // -------------------------------------------------------------------------
+  // Saturation flags
+  // -------------------------------------------------------------------------
+
+  // Taken as the lane outputs are registered, from the tags one stage back.
+  // A slot 0 estimate enters no correlation, so its lag products are ignored.
+  logic term_valid;
+  logic lag_counted;
+
+  assign term_valid  = tag_valid[LANE_LATENCY-2];
+  assign lag_counted = term_valid & (tag_slot[LANE_LATENCY-2] != 2'd0);
+
+  logic lag_saturated;
+  logic power_saturated;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lag_saturated   <= 1'b0;
+      power_saturated <= 1'b0;
+    end else begin
+      lag_saturated   <= lag_counted & (|lane_lag_clipped);
+      power_saturated <= term_valid & (|lane_power_clipped);
+    end
+  end
+
+  assign saturation = {power_saturated, lag_saturated};
+
   // -------------------------------------------------------------------------
   // Cross-lane sums
   // -------------------------------------------------------------------------
diff --git a/rtl/jce_divider.sv b/rtl/jce_divider.sv
index 57bdcf8..f2da3e4 100644
--- a/rtl/jce_divider.sv
+++ b/rtl/jce_divider.sv
@@ -10,7 +10,8 @@ module jce_divider (
   input  logic [16:0] dividend_low,
   input  logic [31:0] divisor,
   output logic        done,
-  output logic [15:0] quotient
+  output logic [15:0] quotient,
+  output logic        overflow
 );
 
   // -------------------------------------------------------------------------
@@ -81,6 +82,10 @@ module jce_divider (
 
   assign incremented = {1'b0, twice_quotient} + 18'd1;
 
+  // The quotient bits and the saturation flag hold until the next start, so
+  // the saturation of the last quotient is read beside it without a flop.
+  assign overflow = saturated || incremented[17];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       quotient <= 16'd0;
diff --git a/rtl/jce_registers.sv b/rtl/jce_registers.sv
index 227c2c3..e2310e1 100644
--- a/rtl/jce_registers.sv
+++ b/rtl/jce_registers.sv
@@ -21,6 +21,7 @@ module jce_registers (
   input  logic        count_error_event,
   input  logic        subcarrier_error_event,
   input  logic        tile_done,
+  input  logic [8:0]  saturation_flags,
 
   // Active settings
   output logic [15:0] threshold,
@@ -46,10 +47,11 @@ module jce_registers (
   localparam logic [7:0] ADDR_KALMAN_Q_STEP  = 8'h07;
   localparam logic [7:0] ADDR_KALMAN_R       = 8'h08;
   localparam logic [7:0] ADDR_KALMAN_P_STEP  = 8'h09;
+  localparam logic [7:0] ADDR_SATURATION     = 8'h0A;
   localparam logic [7:0] ADDR_COMMIT         = 8'h0F;
 
   // Reset values
-  localparam logic [31:0] ID_VALUE           = 32'h4A43_4501;
+  localparam logic [31:0] ID_VALUE           = 32'h4A43_4502;
   localparam logic [15:0] THRESHOLD_RESET    = 16'h2000;
   localparam logic [29:0] SMOOTHER_RESET     = 30'h0331_98CD;
   localparam logic [31:0] Q_PHASE_RESET      = 32'h0000_0400;
@@ -141,6 +143,29 @@ module jce_registers (
                 count_error_event | subcarrier_error_event | tile_done |
                 count_error_seen | subcarrier_error_seen | tile_done_seen;
 
+  // -------------------------------------------------------------------------
+  // Saturation status (ungated clock)
+  // -------------------------------------------------------------------------
+
+  // The unit flags can be unknown in simulation when a tile reads memory
+  // that no tile wrote, so they stay out of busy and off every clock gate.
+  logic [8:0] saturation_event;
+  logic [8:0] saturation_bits;
+  logic [8:0] saturation_clear;
+
+  assign saturation_clear = (write && addr_sync == ADDR_SATURATION) ? wdata_sync[8:0] : 9'd0;
+
+  // A set in the cycle of a clear wins
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturation_event <= 9'd0;
+      saturation_bits  <= 9'd0;
+    end else begin
+      saturation_event <= saturation_flags;
+      saturation_bits  <= (saturation_bits & ~saturation_clear) | saturation_event;
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Register file (gated clock)
   // -------------------------------------------------------------------------
@@ -227,6 +252,7 @@ module jce_registers (
       ADDR_KALMAN_Q_STEP:  read_value = staged_q_step;
       ADDR_KALMAN_R:       read_value = staged_r;
       ADDR_KALMAN_P_STEP:  read_value = staged_p_step;
+      ADDR_SATURATION:     read_value = {23'd0, saturation_bits};
       default:             read_value = 32'd0;
     endcase
   end
diff --git a/rtl/jce_smoother.sv b/rtl/jce_smoother.sv
index e15d12b..37188cc 100644
--- a/rtl/jce_smoother.sv
+++ b/rtl/jce_smoother.sv
@@ -21,6 +21,7 @@ module jce_smoother (
   output logic [3:0]   out_group,
   output logic [1:0]   out_window,
   output logic         out_tile_last,
+  output logic         saturation,
   output logic         busy
 );
 
@@ -316,6 +317,26 @@ module jce_smoother (
     end
   end
 
+  // Registered with the outputs, so it is high only beside out_valid
+  logic [7:0] clipped;
+  logic       smoothed_saturated;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      clipped[k] = out_of_range(quotient[k] + 20'(round_up[k]));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      smoothed_saturated <= 1'b0;
+    end else begin
+      smoothed_saturated <= quotient_valid & (|clipped);
+    end
+  end
+
+  assign saturation = smoothed_saturated;
+
   function automatic logic [15:0] saturate16(input logic signed [19:0] value);
     if (value > 20'sd32767) begin
       saturate16 = 16'h7fff;
@@ -326,6 +347,10 @@ module jce_smoother (
     end
   endfunction
 
+  function automatic logic out_of_range(input logic signed [19:0] value);
+    out_of_range = value > 20'sd32767 || value < -20'sd32768;
+  endfunction
+
   // -------------------------------------------------------------------------
   // Activity
   // -------------------------------------------------------------------------
diff --git a/rtl/jce_tracker.sv b/rtl/jce_tracker.sv
index e5332d2..db616f1 100644
--- a/rtl/jce_tracker.sv
+++ b/rtl/jce_tracker.sv
@@ -23,6 +23,7 @@ module jce_tracker (
   output logic [63:0]  slot_rho,
   output logic [47:0]  slot_cos,
   output logic [47:0]  slot_sin,
+  output logic [4:0]   saturation,
   output logic         busy
 );
 
@@ -191,6 +192,7 @@ module jce_tracker (
   logic signed [31:0] innovation;
   logic        [15:0] phase_gain;
   logic        [15:0] step_gain;
+  logic               product_clipped;
   logic        [15:0] update_phase_gain;
   logic        [15:0] update_step_gain;
 
@@ -253,6 +255,8 @@ module jce_tracker (
     end
   end
 
+  assign product_clipped = product > 35'sh0_7FFF_FFFF || product < -35'sh0_8000_0000;
+
   // -------------------------------------------------------------------------
   // Dividers, gains on the first and rho on all three
   // -------------------------------------------------------------------------
@@ -265,6 +269,7 @@ module jce_tracker (
   logic [31:0] divider_base  [3];
   logic        divider_done  [3];
   logic [15:0] quotient      [3];
+  logic        overflow      [3];
   logic        gain_dividing;
 
   assign gain_dividing  = state == GAIN_DIVIDE_PHASE || state == GAIN_DIVIDE_STEP;
@@ -294,7 +299,8 @@ module jce_tracker (
       .dividend_low  (divider_low[j]),
       .divisor       (divider_base[j]),
       .done          (divider_done[j]),
-      .quotient      (quotient[j])
+      .quotient      (quotient[j]),
+      .overflow      (overflow[j])
     );
   end
 
@@ -338,6 +344,7 @@ module jce_tracker (
   // -------------------------------------------------------------------------
 
   logic [15:0]        rho_value;
+  logic               rho_overflow;
   logic               opens;
   logic               opening;
   logic               slot_used;
@@ -355,16 +362,19 @@ module jce_tracker (
   always_comb begin
     case (lane)
       2'd0: begin
-        rho_value = quotient[0];
-        angle     = cordic_z[0];
+        rho_value    = quotient[0];
+        rho_overflow = overflow[0];
+        angle        = cordic_z[0];
       end
       2'd1: begin
-        rho_value = quotient[1];
-        angle     = cordic_z[1];
+        rho_value    = quotient[1];
+        rho_overflow = overflow[1];
+        angle        = cordic_z[1];
       end
       default: begin
-        rho_value = quotient[2];
-        angle     = cordic_z[2];
+        rho_value    = quotient[2];
+        rho_overflow = overflow[2];
+        angle        = cordic_z[2];
       end
     endcase
   end
@@ -423,6 +433,14 @@ module jce_tracker (
     return rounded[11:0];
   endfunction
 
+  function automatic logic sine_clipped(input logic signed [31:0] value);
+    logic signed [31:0] offset;
+    logic signed [13:0] rounded;
+    offset       = value + 32'sd131072 - {31'd0, value[31]};
+    rounded      = offset[31:18];
+    sine_clipped = rounded > 14'sd2047 || rounded < -14'sd2048;
+  endfunction
+
   // -------------------------------------------------------------------------
   // State machine
   // -------------------------------------------------------------------------
@@ -615,6 +633,71 @@ module jce_tracker (
     end
   end
 
+  // -------------------------------------------------------------------------
+  // Saturation flags
+  // -------------------------------------------------------------------------
+
+  // Every step of the gain recursion counts, whatever the tile's windows are.
+  // rho, the filter updates and cos/sin count only for slots below the
+  // tile's slot count.
+  logic       predict_carry;
+  logic       covariance_clipped;
+  logic       gain_clipped;
+  logic       rho_clipped;
+  logic       update_cycle;
+  logic       filter_clipped;
+  logic [3:1] rotation_clipped;
+  logic       cos_sin_clipped;
+  logic       rho_saturated;
+  logic       covariance_saturated;
+  logic       gain_saturated;
+  logic       filter_saturated;
+  logic       cos_sin_saturated;
+
+  assign predict_carry = sum_ab[33:32] != 2'd0 || sum_cq[32] || sum_bc[32] || sum_cs[32];
+
+  always_comb begin
+    case (state)
+      GAIN_PREDICT: covariance_clipped = predict_carry;
+      GAIN_SUM:     covariance_clipped = sum_predicted[32];
+      GAIN_TOTAL:   covariance_clipped = sum_noise[32];
+      GAIN_SCALE:   covariance_clipped = cycle >= 3'd4 && cycle <= 3'd6 && reduced[34];
+      default:      covariance_clipped = 1'b0;
+    endcase
+  end
+
+  assign gain_clipped   = gain_dividing && divider_done[0] && overflow[0];
+  assign rho_clipped    = state == KALMAN && cycle == 3'd0 && slot_used && rho_overflow;
+  assign update_cycle   = cycle == 3'd6 || cycle == 3'd7;
+  assign filter_clipped = state == KALMAN && update_cycle && slot_used && product_clipped;
+
+  always_comb begin
+    for (int s = 1; s <= 3; s++) begin
+      rotation_clipped[s] = s <= slots_held && (sine_clipped(cordic_x[s-1]) || sine_clipped(cordic_y[s-1]));
+    end
+  end
+
+  assign cos_sin_clipped = state == ROTATE && cycle != 3'd0 && cordic_done[0] && (|rotation_clipped);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rho_saturated        <= 1'b0;
+      covariance_saturated <= 1'b0;
+      gain_saturated       <= 1'b0;
+      filter_saturated     <= 1'b0;
+      cos_sin_saturated    <= 1'b0;
+    end else begin
+      rho_saturated        <= rho_clipped;
+      covariance_saturated <= covariance_clipped;
+      gain_saturated       <= gain_clipped;
+      filter_saturated     <= filter_clipped;
+      cos_sin_saturated    <= cos_sin_clipped;
+    end
+  end
+
+  assign saturation = {cos_sin_saturated, filter_saturated, gain_saturated,
+                       covariance_saturated, rho_saturated};
+
   // -------------------------------------------------------------------------
   // Outputs
   // -------------------------------------------------------------------------
