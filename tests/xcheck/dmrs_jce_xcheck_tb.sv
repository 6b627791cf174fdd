// ---------------------------------------------------------------------------
// dmrs_jce_xcheck_tb.sv  Unknown control outputs after reset from X
// ---------------------------------------------------------------------------

module dmrs_jce_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real CFG_PERIOD_NS  = 10.0;
  localparam real CFG_PHASE_NS   = 3.3;
  localparam int  IDLE_CYCLES    = 4000;
  localparam int  TAIL_CYCLES    = 200;
  localparam int  WATCHDOG       = 40000;
  localparam real TIME_LIMIT_NS  = 60000.0;
  localparam int  REPORT_LIMIT   = 10;
  localparam int  TILE_BEATS     = 384;
  localparam int  TILE_OUT_BEATS = 193;

  localparam logic [31:0] ID_VALUE = 32'h4A434501;

  // Minimum reset lengths in func mode: rst_n 8 T + 4 C, cfg_rst_n 4 C + 6 T
  real core_reset_ns = 45.9;
  real cfg_reset_ns  = 44.5;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin : core_clock
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(edges * CORE_PERIOD_NS / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin : configuration_clock
    longint edges;
    edges = 0;
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = ~cfg_clk;
      edges++;
      #(CFG_PHASE_NS + edges * CFG_PERIOD_NS / 2.0 - $realtime);
    end
  end

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [12:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  dmrs_jce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Output checks
  // -------------------------------------------------------------------------

  bit checking = 1'b0;
  int core_samples = 0;
  int cfg_samples = 0;
  int unknown_samples = 0;
  int unknown_data = 0;
  int out_beats = 0;
  int out_last = 0;

  task automatic report(input string name, input string value);
    if (unknown_samples + unknown_data <= REPORT_LIMIT)
      $display("XCHECK unknown %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  // Registered outputs are settled at the falling edge that precedes the
  // rising edge where they are sampled
  always @(negedge clk) begin : core_outputs
    if (checking) begin
      core_samples++;
      if ($isunknown(s_axis_tready)) begin
        unknown_samples++;
        report("s_axis_tready", $sformatf("%b", s_axis_tready));
      end
      if ($isunknown(m_axis_tvalid)) begin
        unknown_samples++;
        report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      end
      if ($isunknown(m_axis_tlast)) begin
        unknown_samples++;
        report("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      end
      if ($isunknown(m_axis_tuser)) begin
        unknown_samples++;
        report("m_axis_tuser", $sformatf("%h", m_axis_tuser));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        unknown_data++;
        report("m_axis_tdata", $sformatf("%h", m_axis_tdata));
      end
    end
  end

  always @(negedge cfg_clk) begin : cfg_outputs
    if (checking) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) begin
        unknown_samples++;
        report("cfg_ack", $sformatf("%b", cfg_ack));
      end
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        unknown_data++;
        report("cfg_rdata", $sformatf("%h", cfg_rdata));
      end
    end
  end

  always @(posedge clk) begin : output_count
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      out_beats++;
      if (m_axis_tlast === 1'b1)
        out_last++;
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int waited;
    @(negedge cfg_clk);
    cfg_we   = 1'b0;
    cfg_addr = address;
    cfg_req  = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 1000);
    value = cfg_rdata;
    cfg_req = 1'b0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 2000);
    if (waited >= 2000)
      $display("XCHECK register access to %h did not complete", address);
  endtask

  // One slot, every antenna, symbol and group once; the estimates follow the beat index
  task automatic send_tile();
    int beat;
    beat = 0;
    for (int antenna = 0; antenna < 16; antenna++)
      for (int symbol = 0; symbol < 2; symbol++)
        for (int group = 0; group < 12; group++) begin
          @(posedge clk);
          #(CORE_PERIOD_NS / 4.0);
          s_axis_tvalid = 1'b1;
          s_axis_tuser  = {4'(antenna), 2'd0, 1'(symbol), 6'(4 * group)};
          s_axis_tdata  = {8{16'(beat * 37 + 1000)}};
          s_axis_tlast  = beat == TILE_BEATS - 1;
          do
            @(posedge clk);
          while (s_axis_tready !== 1'b1);
          #(CORE_PERIOD_NS / 4.0);
          s_axis_tvalid = 1'b0;
          s_axis_tlast  = 1'b0;
          beat++;
        end
  endtask

  logic [31:0] id_read;
  int          waited;

  initial begin : time_limit
    #(TIME_LIMIT_NS);
    $display("XCHECK no progress by %0.0f ns: %0d unknown control samples", TIME_LIMIT_NS, unknown_samples);
    $error("XCHECK FAIL");
    $finish;
  end

  initial begin : stimulus
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("cfg_reset_ns=%f", cfg_reset_ns));
    $display("XCHECK rst_n low for %0.3f ns, cfg_rst_n low for %0.3f ns", core_reset_ns, cfg_reset_ns);

    // Both resets from time 0, each released after its own length
    fork
      #(core_reset_ns) rst_n = 1'b1;
      #(cfg_reset_ns) cfg_rst_n = 1'b1;
    join
    checking = 1'b1;

    wait_core(IDLE_CYCLES);
    read_register(8'h00, id_read);
    $display("XCHECK ID read %h", id_read);
    send_tile();

    waited = 0;
    while (out_last == 0 && waited < WATCHDOG) begin
      @(posedge clk);
      waited++;
    end
    wait_core(TAIL_CYCLES);
    checking = 1'b0;

    $display("XCHECK samples %0d clk, %0d cfg_clk", core_samples, cfg_samples);
    $display("XCHECK output beats %0d, last beats %0d", out_beats, out_last);
    $display("XCHECK unknown control samples %0d, unknown data on valid beats %0d",
             unknown_samples, unknown_data);
    if (unknown_samples == 0 && unknown_data == 0 && id_read === ID_VALUE
        && out_beats == TILE_OUT_BEATS && out_last == 1) begin
      $display("XCHECK PASS");
    end else begin
      if (id_read !== ID_VALUE)
        $display("XCHECK ID read %h, expected %h", id_read, ID_VALUE);
      if (out_beats != TILE_OUT_BEATS || out_last != 1)
        $display("XCHECK expected %0d output beats with one last beat", TILE_OUT_BEATS);
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
