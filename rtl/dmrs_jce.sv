// ---------------------------------------------------------------------------
// dmrs_jce.sv  DMRS-bundling joint channel estimator top
// ---------------------------------------------------------------------------

module dmrs_jce #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Input stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [12:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  // Output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  // Register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Read latency of the tile memory, fixed by its stage count
  localparam int MEM_LATENCY = 11;

  // Stitched after placement
  assign scan_out = 16'd0;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  localparam int UNITS = 9;

  localparam int R_INGEST      = 0;
  localparam int R_TILE_MEMORY = 1;
  localparam int R_SEQUENCER   = 2;
  localparam int R_CORRELATOR  = 3;
  localparam int R_TRACKER     = 4;
  localparam int R_COMBINER    = 5;
  localparam int R_SMOOTHER    = 6;
  localparam int R_OUTPUT      = 7;
  localparam int R_REGISTERS   = 8;

  logic             reset_early;
  logic [UNITS-1:0] core_reset;
  logic             cfg_reset;
  logic             reset_notice;
  logic             blocked;

  jce_reset #(
    .COPIES (UNITS)
  ) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .blocked      (blocked),
    .reset_notice (reset_notice),
    .reset_early  (reset_early),
    .core_reset   (core_reset),
    .cfg_reset    (cfg_reset)
  );

  // -------------------------------------------------------------------------
  // Unit activity and coarse clock gates
  // -------------------------------------------------------------------------

  logic ingest_busy;
  logic tile_memory_busy;
  logic sequencer_busy;
  logic correlator_busy;
  logic tracker_busy;
  logic combiner_busy;
  logic smoother_busy;
  logic output_busy;
  logic registers_busy;

  logic [UNITS-1:0] wake;
  logic [UNITS-1:0] gate_enable;
  logic [UNITS-1:0] gated_clk;

  // A unit wakes on its own work or on work in the unit that feeds it
  assign wake[R_INGEST]      = ingest_busy;
  assign wake[R_TILE_MEMORY] = tile_memory_busy | sequencer_busy | ingest_busy;
  assign wake[R_SEQUENCER]   = sequencer_busy | ingest_busy;
  assign wake[R_CORRELATOR]  = correlator_busy | sequencer_busy;
  assign wake[R_TRACKER]     = tracker_busy | correlator_busy | sequencer_busy;
  assign wake[R_COMBINER]    = combiner_busy | sequencer_busy;
  assign wake[R_SMOOTHER]    = smoother_busy | combiner_busy | sequencer_busy;
  assign wake[R_OUTPUT]      = output_busy | smoother_busy | sequencer_busy;
  assign wake[R_REGISTERS]   = registers_busy;

  // Enables are registered a cycle ahead and held on while reset is asserted
  always_ff @(posedge clk)
    gate_enable <= {UNITS{reset_early}} | wake;

  jce_clock_gate u_gate_ingest (
    .clk       (clk),
    .enable    (gate_enable[R_INGEST]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_INGEST])
  );

  jce_clock_gate u_gate_tile_memory (
    .clk       (clk),
    .enable    (gate_enable[R_TILE_MEMORY]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_TILE_MEMORY])
  );

  jce_clock_gate u_gate_sequencer (
    .clk       (clk),
    .enable    (gate_enable[R_SEQUENCER]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_SEQUENCER])
  );

  jce_clock_gate u_gate_correlator (
    .clk       (clk),
    .enable    (gate_enable[R_CORRELATOR]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_CORRELATOR])
  );

  jce_clock_gate u_gate_tracker (
    .clk       (clk),
    .enable    (gate_enable[R_TRACKER]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_TRACKER])
  );

  jce_clock_gate u_gate_combiner (
    .clk       (clk),
    .enable    (gate_enable[R_COMBINER]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_COMBINER])
  );

  jce_clock_gate u_gate_smoother (
    .clk       (clk),
    .enable    (gate_enable[R_SMOOTHER]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_SMOOTHER])
  );

  jce_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (gate_enable[R_OUTPUT]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_OUTPUT])
  );

  jce_clock_gate u_gate_registers (
    .clk       (clk),
    .enable    (gate_enable[R_REGISTERS]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk[R_REGISTERS])
  );

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  logic        core_req;
  logic        core_we;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  jce_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_reset),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .reset_notice (reset_notice),
    .blocked      (blocked)
  );

  logic        tile_held;
  logic        tile_valid;
  logic        count_error_event;
  logic        subcarrier_error_event;
  logic        tile_done;
  logic [15:0] threshold;
  logic [9:0]  coef_c0;
  logic [9:0]  coef_c1;
  logic [9:0]  coef_c2;
  logic [31:0] kalman_q_phase;
  logic [31:0] kalman_q_step;
  logic [31:0] kalman_r;
  logic [31:0] kalman_p_step;

  jce_registers u_registers (
    .clk                    (clk),
    .gated_clk              (gated_clk[R_REGISTERS]),
    .rst                    (core_reset[R_REGISTERS]),
    .core_req               (core_req),
    .core_we                (core_we),
    .core_addr              (core_addr),
    .core_wdata             (core_wdata),
    .core_ack               (core_ack),
    .core_rdata             (core_rdata),
    .tile_held              (tile_held),
    .tile_waiting           (tile_valid),
    .count_error_event      (count_error_event),
    .subcarrier_error_event (subcarrier_error_event),
    .tile_done              (tile_done),
    .threshold              (threshold),
    .coef_c0                (coef_c0),
    .coef_c1                (coef_c1),
    .coef_c2                (coef_c2),
    .kalman_q_phase         (kalman_q_phase),
    .kalman_q_step          (kalman_q_step),
    .kalman_r               (kalman_r),
    .kalman_p_step          (kalman_p_step),
    .busy                   (registers_busy)
  );

  // -------------------------------------------------------------------------
  // Ingest and tile memory
  // -------------------------------------------------------------------------

  logic         wr_valid;
  logic [3:0]   wr_antenna;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         wr_ready;
  logic         tile_half;
  logic [1:0]   tile_last_slot;
  logic         tile_error;
  logic         tile_accept;
  logic         half_free;
  logic         half_free_index;

  jce_ingest u_ingest (
    .clk                    (clk),
    .gated_clk              (gated_clk[R_INGEST]),
    .rst                    (core_reset[R_INGEST]),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tlast           (s_axis_tlast),
    .wr_valid               (wr_valid),
    .wr_antenna             (wr_antenna),
    .wr_addr                (wr_addr),
    .wr_data                (wr_data),
    .wr_ready               (wr_ready),
    .tile_valid             (tile_valid),
    .tile_half              (tile_half),
    .tile_last_slot         (tile_last_slot),
    .tile_error             (tile_error),
    .tile_accept            (tile_accept),
    .half_free              (half_free),
    .half_free_index        (half_free_index),
    .count_error_event      (count_error_event),
    .subcarrier_error_event (subcarrier_error_event),
    .busy                   (ingest_busy)
  );

  logic         rd_valid;
  logic [3:0]   rd_antenna;
  logic [7:0]   rd_addr;
  logic [127:0] rd_word;

  jce_tile_memory u_tile_memory (
    .clk        (gated_clk[R_TILE_MEMORY]),
    .rst        (core_reset[R_TILE_MEMORY]),
    .rd_valid   (rd_valid),
    .rd_antenna (rd_antenna),
    .rd_addr    (rd_addr),
    .wr_valid   (wr_valid),
    .wr_antenna (wr_antenna),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_ready   (wr_ready),
    .rd_word    (rd_word),
    .busy       (tile_memory_busy)
  );

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  logic       word_valid;
  logic       word_pass;
  logic [1:0] word_slot;
  logic       word_pair_sel;
  logic [3:0] word_antenna;
  logic [3:0] word_group;
  logic [1:0] word_window;
  logic [2:0] word_window_len;
  logic       word_first;
  logic       word_last;
  logic       word_corr_first;
  logic       word_corr_last;
  logic       word_tile_last;
  logic       tile_start;
  logic       comb_start;
  logic [1:0] tile_slots_m1;
  logic       tile_errored;
  logic       track_done;
  logic [3:0] window_start_mask;
  logic [5:0] fifo_free;
  logic       fifo_push;
  logic       info_pending;

  jce_sequencer #(
    .LANES       (LANES),
    .MEM_LATENCY (MEM_LATENCY)
  ) u_sequencer (
    .clk               (gated_clk[R_SEQUENCER]),
    .rst               (core_reset[R_SEQUENCER]),
    .tile_valid        (tile_valid),
    .tile_half         (tile_half),
    .tile_last_slot    (tile_last_slot),
    .tile_error        (tile_error),
    .tile_accept       (tile_accept),
    .half_free         (half_free),
    .half_free_index   (half_free_index),
    .rd_valid          (rd_valid),
    .rd_antenna        (rd_antenna),
    .rd_addr           (rd_addr),
    .word_valid        (word_valid),
    .word_pass         (word_pass),
    .word_slot         (word_slot),
    .word_pair_sel     (word_pair_sel),
    .word_antenna      (word_antenna),
    .word_group        (word_group),
    .word_window       (word_window),
    .word_window_len   (word_window_len),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_corr_first   (word_corr_first),
    .word_corr_last    (word_corr_last),
    .word_tile_last    (word_tile_last),
    .tile_start        (tile_start),
    .comb_start        (comb_start),
    .tile_slots_m1     (tile_slots_m1),
    .tile_errored      (tile_errored),
    .tile_held         (tile_held),
    .track_done        (track_done),
    .window_start_mask (window_start_mask),
    .fifo_free         (fifo_free),
    .fifo_push         (fifo_push),
    .info_pending      (info_pending),
    .busy              (sequencer_busy)
  );

  // -------------------------------------------------------------------------
  // Correlator and tracker
  // -------------------------------------------------------------------------

  logic         corr_done;
  logic [119:0] corr_re;
  logic [119:0] corr_im;
  logic [159:0] power;

  jce_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk             (gated_clk[R_CORRELATOR]),
    .rst             (core_reset[R_CORRELATOR]),
    .word_valid      (word_valid),
    .word_pass       (word_pass),
    .word_slot       (word_slot),
    .word_corr_first (word_corr_first),
    .word_corr_last  (word_corr_last),
    .rd_word         (rd_word),
    .corr_done       (corr_done),
    .corr_re         (corr_re),
    .corr_im         (corr_im),
    .power           (power),
    .busy            (correlator_busy)
  );

  logic [127:0] slot_phase;
  logic [127:0] slot_step;
  logic [63:0]  slot_rho;
  logic [47:0]  slot_cos;
  logic [47:0]  slot_sin;

  jce_tracker u_tracker (
    .clk               (gated_clk[R_TRACKER]),
    .rst               (core_reset[R_TRACKER]),
    .tile_start        (tile_start),
    .threshold         (threshold),
    .kalman_q_phase    (kalman_q_phase),
    .kalman_q_step     (kalman_q_step),
    .kalman_r          (kalman_r),
    .kalman_p_step     (kalman_p_step),
    .slots_m1          (tile_slots_m1),
    .corr_done         (corr_done),
    .corr_re           (corr_re),
    .corr_im           (corr_im),
    .power             (power),
    .track_done        (track_done),
    .window_start_mask (window_start_mask),
    .slot_phase        (slot_phase),
    .slot_step         (slot_step),
    .slot_rho          (slot_rho),
    .slot_cos          (slot_cos),
    .slot_sin          (slot_sin),
    .busy              (tracker_busy)
  );

  // -------------------------------------------------------------------------
  // Combiner and smoother
  // -------------------------------------------------------------------------

  logic         combined_valid;
  logic [127:0] combined_data;
  logic [3:0]   combined_antenna;
  logic [3:0]   combined_group;
  logic [1:0]   combined_window;
  logic         combined_tile_last;

  jce_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk             (gated_clk[R_COMBINER]),
    .rst             (core_reset[R_COMBINER]),
    .word_valid      (word_valid),
    .word_pass       (word_pass),
    .word_slot       (word_slot),
    .word_pair_sel   (word_pair_sel),
    .word_antenna    (word_antenna),
    .word_group      (word_group),
    .word_window     (word_window),
    .word_window_len (word_window_len),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_tile_last  (word_tile_last),
    .rd_word         (rd_word),
    .slot_cos        (slot_cos),
    .slot_sin        (slot_sin),
    .out_valid       (combined_valid),
    .out_data        (combined_data),
    .out_antenna     (combined_antenna),
    .out_group       (combined_group),
    .out_window      (combined_window),
    .out_tile_last   (combined_tile_last),
    .busy            (combiner_busy)
  );

  logic         smoothed_valid;
  logic [127:0] smoothed_data;
  logic [3:0]   smoothed_antenna;
  logic [3:0]   smoothed_group;
  logic [1:0]   smoothed_window;
  logic         smoothed_tile_last;

  jce_smoother u_smoother (
    .clk           (gated_clk[R_SMOOTHER]),
    .rst           (core_reset[R_SMOOTHER]),
    .tile_start    (tile_start),
    .coef_c0       (coef_c0),
    .coef_c1       (coef_c1),
    .coef_c2       (coef_c2),
    .in_valid      (combined_valid),
    .in_data       (combined_data),
    .in_antenna    (combined_antenna),
    .in_group      (combined_group),
    .in_window     (combined_window),
    .in_tile_last  (combined_tile_last),
    .out_valid     (smoothed_valid),
    .out_data      (smoothed_data),
    .out_antenna   (smoothed_antenna),
    .out_group     (smoothed_group),
    .out_window    (smoothed_window),
    .out_tile_last (smoothed_tile_last),
    .busy          (smoother_busy)
  );

  // -------------------------------------------------------------------------
  // Output
  // -------------------------------------------------------------------------

  jce_output u_output (
    .clk               (gated_clk[R_OUTPUT]),
    .rst               (core_reset[R_OUTPUT]),
    .in_valid          (smoothed_valid),
    .in_data           (smoothed_data),
    .in_antenna        (smoothed_antenna),
    .in_group          (smoothed_group),
    .in_window         (smoothed_window),
    .in_tile_last      (smoothed_tile_last),
    .comb_start        (comb_start),
    .tile_slots_m1     (tile_slots_m1),
    .tile_error        (tile_errored),
    .slot_phase        (slot_phase),
    .slot_step         (slot_step),
    .slot_rho          (slot_rho),
    .window_start_mask (window_start_mask),
    .fifo_free         (fifo_free),
    .fifo_push         (fifo_push),
    .info_pending      (info_pending),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .tile_done         (tile_done),
    .busy              (output_busy)
  );

  // scan_in is read only by the stitched chains
  logic unused_scan;

  assign unused_scan = ^scan_in;

endmodule
