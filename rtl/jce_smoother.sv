// ---------------------------------------------------------------------------
// jce_smoother.sv  Five-tap symmetric filter across subcarriers
// ---------------------------------------------------------------------------

module jce_smoother (
  input  logic         clk,
  input  logic         rst,
  input  logic         tile_start,
  input  logic [9:0]   coef_c0,
  input  logic [9:0]   coef_c1,
  input  logic [9:0]   coef_c2,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_antenna,
  input  logic [3:0]   in_group,
  input  logic [1:0]   in_window,
  input  logic         in_tile_last,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_antenna,
  output logic [3:0]   out_group,
  output logic [1:0]   out_window,
  output logic         out_tile_last,
  output logic         busy
);

  localparam int DEPTH      = 2;
  localparam int LAST_GROUP = 11;

  // -------------------------------------------------------------------------
  // Input queue
  // -------------------------------------------------------------------------

  // The last group of a band yields two outputs, and the queue absorbs the
  // extra cycle. The combiner makes at most two groups in any four cycles
  // and each takes at most two, so two entries never overflow.
  logic [127:0] queue_data      [DEPTH];
  logic [3:0]   queue_antenna   [DEPTH];
  logic [3:0]   queue_group     [DEPTH];
  logic [1:0]   queue_window    [DEPTH];
  logic         queue_tile_last [DEPTH];
  logic [1:0]   queue_count;
  logic         queue_pop;
  logic [1:0]   queue_slot;

  assign queue_slot = queue_count - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(in_valid) - 2'(queue_pop);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    localparam int ABOVE = (k < DEPTH - 1) ? k + 1 : k;

    always_ff @(posedge clk) begin
      if (in_valid && queue_slot == 2'(k)) begin
        queue_data[k]      <= in_data;
        queue_antenna[k]   <= in_antenna;
        queue_group[k]     <= in_group;
        queue_window[k]    <= in_window;
        queue_tile_last[k] <= in_tile_last;
      end else if (queue_pop) begin
        queue_data[k]      <= queue_data[ABOVE];
        queue_antenna[k]   <= queue_antenna[ABOVE];
        queue_group[k]     <= queue_group[ABOVE];
        queue_window[k]    <= queue_window[ABOVE];
        queue_tile_last[k] <= queue_tile_last[ABOVE];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Band state per antenna of the pair
  // -------------------------------------------------------------------------

  logic         edge_pending;
  logic [3:0]   edge_antenna;
  logic [1:0]   edge_window;
  logic         edge_tile_last;
  logic         take_edge;
  logic         take_entry;
  logic         band_start;
  logic         stream;
  logic [127:0] head;
  logic [127:0] current_group [2];
  logic [63:0]  earlier_pair  [2];

  assign take_edge  = edge_pending;
  assign take_entry = ~edge_pending & (queue_count != 2'd0);
  assign queue_pop  = take_entry;
  assign head       = queue_data[0];
  assign band_start = queue_group[0] == 4'd0;
  assign stream     = take_edge ? edge_antenna[3] : queue_antenna[0][3];

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_pending <= 1'b0;
    end else begin
      edge_pending <= take_entry & (queue_group[0] == 4'(LAST_GROUP));
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      edge_antenna   <= queue_antenna[0];
      edge_window    <= queue_window[0];
      edge_tile_last <= queue_tile_last[0];
    end
  end

  // A band starts with its mirror image, x[-2] = x[2] and x[-1] = x[1].
  always_ff @(posedge clk) begin
    if (take_entry) begin
      current_group[stream] <= head;
      if (band_start) begin
        earlier_pair[stream] <= {head[63:32], head[95:64]};
      end else begin
        earlier_pair[stream] <= current_group[stream][127:64];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Coefficient captures
  // -------------------------------------------------------------------------

  // The next tile's set is taken at its start and applied from its first
  // group, while the groups of the tile before drain with their own set.
  logic       tile_open;
  logic [9:0] next_c0;
  logic [9:0] next_c1;
  logic [9:0] next_c2;
  logic [9:0] active_c0;
  logic [9:0] active_c1;
  logic [9:0] active_c2;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      next_c0 <= coef_c0;
      next_c1 <= coef_c1;
      next_c2 <= coef_c2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open <= 1'b1;
    end else if (take_entry) begin
      tile_open <= queue_tile_last[0];
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry && tile_open) begin
      active_c0 <= next_c0;
      active_c1 <= next_c1;
      active_c2 <= next_c2;
    end
  end

  // -------------------------------------------------------------------------
  // Window of eight samples and pre-adds
  // -------------------------------------------------------------------------

  // Window sample n is x[4m+n-2] for output group m. The band end mirrors,
  // x[48] = x[46] and x[49] = x[45].
  logic [255:0] window;

  assign window[63:0]    = earlier_pair[stream];
  assign window[191:64]  = current_group[stream];
  assign window[255:192] = take_edge ? {current_group[stream][63:32], current_group[stream][95:64]} : head[63:0];

  logic               tap_valid;
  logic [3:0]         tap_antenna;
  logic [3:0]         tap_group;
  logic [1:0]         tap_window;
  logic               tap_tile_last;
  logic signed [15:0] tap_center [8];
  logic signed [16:0] tap_inner  [8];
  logic signed [16:0] tap_outer  [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= take_edge | (take_entry & ~band_start);
    end
  end

  always_ff @(posedge clk) begin
    tap_antenna   <= take_edge ? edge_antenna : queue_antenna[0];
    tap_group     <= take_edge ? 4'(LAST_GROUP) : queue_group[0] - 4'd1;
    tap_window    <= take_edge ? edge_window : queue_window[0];
    tap_tile_last <= take_edge & edge_tile_last;
  end

  // Output k = 2j + c is component c (0 = I, 1 = Q) of subcarrier j.
  for (genvar j = 0; j < 4; j++) begin : g_subcarrier
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [15:0] far_left;
      logic signed [15:0] near_left;
      logic signed [15:0] center;
      logic signed [15:0] near_right;
      logic signed [15:0] far_right;

      assign far_left   = window[32*j + 16*c +: 16];
      assign near_left  = window[32*(j+1) + 16*c +: 16];
      assign center     = window[32*(j+2) + 16*c +: 16];
      assign near_right = window[32*(j+3) + 16*c +: 16];
      assign far_right  = window[32*(j+4) + 16*c +: 16];

      always_ff @(posedge clk) begin
        tap_center[2*j+c] <= center;
        tap_inner[2*j+c]  <= 17'(near_left) + 17'(near_right);
        tap_outer[2*j+c]  <= 17'(far_left) + 17'(far_right);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------------

  logic               product_valid;
  logic [3:0]         product_antenna;
  logic [3:0]         product_group;
  logic [1:0]         product_window;
  logic               product_tile_last;
  logic signed [25:0] product_center [8];
  logic signed [26:0] product_inner  [8];
  logic signed [26:0] product_outer  [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_antenna   <= tap_antenna;
    product_group     <= tap_group;
    product_window    <= tap_window;
    product_tile_last <= tap_tile_last;
    for (int k = 0; k < 8; k++) begin
      product_center[k] <= tap_center[k] * $signed(active_c0);
      product_inner[k]  <= tap_inner[k] * $signed(active_c1);
      product_outer[k]  <= tap_outer[k] * $signed(active_c2);
    end
  end

  // -------------------------------------------------------------------------
  // Sums and rounding decision
  // -------------------------------------------------------------------------

  logic               quotient_valid;
  logic [3:0]         quotient_antenna;
  logic [3:0]         quotient_group;
  logic [1:0]         quotient_window;
  logic               quotient_tile_last;
  logic signed [19:0] quotient [8];
  logic               round_up [8];
  logic signed [28:0] filtered [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      filtered[k] = 29'(product_center[k]) + 29'(product_inner[k]) + 29'(product_outer[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    quotient_antenna   <= product_antenna;
    quotient_group     <= product_group;
    quotient_window    <= product_window;
    quotient_tile_last <= product_tile_last;
    for (int k = 0; k < 8; k++) begin
      quotient[k] <= filtered[k][28:9];
      round_up[k] <= filtered[k][8] & (~filtered[k][28] | (|filtered[k][7:0]));
    end
  end

  // -------------------------------------------------------------------------
  // Round, saturate and output
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      out_antenna   <= quotient_antenna;
      out_group     <= quotient_group;
      out_window    <= quotient_window;
      out_tile_last <= quotient_tile_last;
      for (int k = 0; k < 8; k++) begin
        out_data[16*k +: 16] <= saturate16(quotient[k] + 20'(round_up[k]));
      end
    end
  end

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -20'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // -------------------------------------------------------------------------
  // Activity
  // -------------------------------------------------------------------------

  assign busy = in_valid | (queue_count != 2'd0) | edge_pending | tap_valid | product_valid | quotient_valid | out_valid;

endmodule
