// ---------------------------------------------------------------------------
// dmrs_jce_scan_tb.sv  Shift of every scan chain of the netlist
// ---------------------------------------------------------------------------

module dmrs_jce_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam int  CHAINS        = 16;
  localparam int  CONFIG_CHAIN  = 15;
  localparam int  EXTRA_CYCLES  = 64;
  localparam int  REPORT_LIMIT  = 10;
  localparam real SHIFT_PERIOD  = 10.0;
  localparam real CFG_PHASE_NS  = 3.0;

  int length [CHAINS];
  bit invert [CHAINS];
  int shift_cycles;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin : core_clock
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin : configuration_clock
    #(CFG_PHASE_NS);
    forever begin
      #(SHIFT_PERIOD / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // -------------------------------------------------------------------------
  // Netlist in shift mode
  // -------------------------------------------------------------------------

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  dmrs_jce dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (13'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // One pseudo-random stream per chain, from a 32-bit Galois LFSR
  bit pattern [CHAINS][];

  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shift_cycles + 1];
      state = 32'hACE1_0001 ^ (32'(chain) * 32'h9E37_79B9);
      for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int reports = 0;

  // Cycle j drives bit j before rising edge j; the bit driven before edge
  // j - length is at scan_out when bit j is driven
  task automatic shift_chain(input int chain);
    logic expected;
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      if (chain == CONFIG_CHAIN)
        @(negedge cfg_clk);
      else
        @(negedge clk);
      if (cycle - length[chain] >= 1) begin
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          reports++;
          if (reports <= REPORT_LIMIT)
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
        end
      end
      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  int longest;
  int failures;

  initial begin : stimulus
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN no length for chain %0d", chain);
        failures++;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    shift_cycles = 2 * longest + EXTRA_CYCLES;
    make_patterns();

    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d  flops %5d  inverted %0d  compared %5d  mismatches %5d",
               chain, length[chain], invert[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain])
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN %0d chains failed", failures);
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
