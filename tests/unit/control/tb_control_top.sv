// ---------------------------------------------------------------------------
// tb_control_top.sv  Register port, resets, model tiles and spacing at the top
// ---------------------------------------------------------------------------

module tb_control_top #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS      = 0.7407;
  localparam real CFG_NS      = 10.0;
  localparam real RST_MIN_NS  = 8.0 * CLK_NS + 4.0 * CFG_NS;
  localparam real CFG_MIN_NS  = 4.0 * CFG_NS + 6.0 * CLK_NS;
  localparam int  TILE_BOUND  = LANES == 2 ? 6272 : 3200;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dmrs_jce #(.LANES(LANES)) dut (.*);

  real cfg_phase;
  int  errors = 0;
  int  cycle = 0;
  int  seed = 1;
  bit  checking = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin : configuration_clock
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cfg_phase = real'($urandom_range(9999)) / 1000.0;
    #(cfg_phase);
    forever #(CFG_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $realtime, text);
    errors++;
  endtask

  // -------------------------------------------------------------------------
  // Register port master
  // -------------------------------------------------------------------------

  task automatic cfg_access(input logic write, input logic [7:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge cfg_clk);
    cfg_we    <= write;
    cfg_addr  <= addr;
    cfg_wdata <= wdata;
    cfg_req   <= 1'b1;
    do @(posedge cfg_clk); while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    cfg_access(1'b0, addr, '0, rdata);
    if (rdata !== value)
      fail($sformatf("register %02h reads %08h, expected %08h", addr, rdata, value));
  endtask

  // Accesses performed by the core side
  int          core_accesses = 0;
  logic        core_we_seen;
  logic [7:0]  core_addr_seen;
  logic [31:0] core_wdata_seen;

  always @(posedge clk) begin
    if (dut.u_registers.access) begin
      core_accesses++;
      core_we_seen    = dut.u_registers.we_sync;
      core_addr_seen  = dut.u_registers.addr_sync;
      core_wdata_seen = dut.u_registers.wdata_sync;
    end
  end

  task automatic expect_core_access(input string what, input int first_access, input logic write,
                                    input logic [7:0] addr, input logic [31:0] wdata);
    if (core_accesses - first_access != 1)
      fail($sformatf("%s performed %0d times", what, core_accesses - first_access));
    else if (core_we_seen !== write || core_addr_seen !== addr || (write && core_wdata_seen !== wdata))
      fail($sformatf("%s performed as we %0d address %02h data %08h", what, core_we_seen,
                     core_addr_seen, core_wdata_seen));
  endtask

  // cfg_ack never rises while the core reset is running
  always @(posedge cfg_clk)
    if (checking && cfg_ack && !$past(cfg_ack) && dut.core_reset[8])
      fail("cfg_ack rose during the core reset");

  // -------------------------------------------------------------------------
  // Model vectors
  // -------------------------------------------------------------------------

  localparam int SEGMENT_ORDERS       = 0;
  localparam int SEGMENT_SIZES        = 1;
  localparam int SEGMENT_BACKPRESSURE = 2;
  localparam int SEGMENT_AFTER_RESET  = 3;

  // {tlast, tuser, tdata} in; {data open, tlast, tuser, tdata} out;
  // {segment, threshold, error bits, beats in, beats out} per tile
  logic [141:0] in_beats  [32768];
  logic [145:0] out_beats [8192];
  logic [63:0]  tiles     [64];
  logic [31:0]  counts    [1];
  int           tile_count;

  initial begin : vectors
    string folder;
    folder = "build/unit/control/vectors";
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/control_in.hex"}, in_beats);
    $readmemh({folder, "/control_out.hex"}, out_beats);
    $readmemh({folder, "/control_tiles.hex"}, tiles);
    $readmemh({folder, "/control_counts.hex"}, counts);
    tile_count = int'(counts[0]);
  end

  function automatic int tile_segment(int tile);
    return int'(tiles[tile][63:56]);
  endfunction

  function automatic logic [15:0] tile_threshold(int tile);
    return tiles[tile][55:40];
  endfunction

  function automatic logic [1:0] tile_error(int tile);
    return tiles[tile][33:32];
  endfunction

  function automatic int tile_beats_in(int tile);
    return int'(tiles[tile][31:16]);
  endfunction

  // -------------------------------------------------------------------------
  // Input stream
  // -------------------------------------------------------------------------

  int next_tile = 0;
  int next_in = 0;

  task automatic send_tile();
    int total;
    total = tile_beats_in(next_tile);
    for (int k = 0; k < total; k++) begin
      logic [141:0] beat;
      logic         ready;
      beat = in_beats[next_in];
      next_in++;
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beat[127:0];
      s_axis_tuser  = beat[140:128];
      s_axis_tlast  = beat[141];
      if (beat[141] !== (k == total - 1))
        fail($sformatf("tile %0d: tlast misplaced in the vectors", next_tile));
      // tready settles after the rising edge, so it is sampled on the falling one
      ready = s_axis_tready;
      while (!ready) begin
        @(negedge clk);
        ready = s_axis_tready;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    next_tile++;
  endtask

  // -------------------------------------------------------------------------
  // Output stream against the model
  // -------------------------------------------------------------------------

  int next_out = 0;
  int tiles_out = 0;
  int tile_end_cycles [$];
  int data_checked = 0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid && m_axis_tready) begin
      logic [145:0] expected;
      expected = out_beats[next_out];
      if (tiles_out >= next_tile) begin
        fail("output beat with no tile sent");
      end else begin
        if (m_axis_tuser !== expected[143:128] || m_axis_tlast !== expected[144])
          fail($sformatf("tile %0d beat %0d: tuser %04h tlast %0d, expected %04h %0d",
                         tiles_out, next_out, m_axis_tuser, m_axis_tlast,
                         expected[143:128], expected[144]));
        if (!expected[145]) begin
          if (m_axis_tdata !== expected[127:0])
            fail($sformatf("tile %0d beat %0d: tdata %032h, expected %032h", tiles_out,
                           next_out, m_axis_tdata, expected[127:0]));
          data_checked++;
        end
        next_out++;
        if (m_axis_tlast) begin
          tiles_out++;
          tile_end_cycles.push_back(cycle);
        end
      end
    end
  end

  task automatic wait_tiles(input int count, input int limit);
    int start;
    start = cycle;
    while (tiles_out < count && cycle - start < limit)
      @(posedge clk);
    if (tiles_out < count)
      fail($sformatf("%0d tiles out, expected %0d", tiles_out, count));
  endtask

  // -------------------------------------------------------------------------
  // Segments
  // -------------------------------------------------------------------------

  logic [15:0] active_threshold = 16'h2000;
  logic [1:0]  errors_raised = 2'b00;
  int          segment_first;

  // Every tile of the segment back to back, after the output has drained
  task automatic run_segment(input int segment, input int ready_eighths);
    int last;
    wait_tiles(next_tile, 20000);
    if (tile_segment(next_tile) != segment)
      fail($sformatf("vectors hold segment %0d where %0d is run", tile_segment(next_tile), segment));
    if (tile_threshold(next_tile) !== active_threshold) begin
      cfg_write(8'h04, 32'(tile_threshold(next_tile)));
      cfg_write(8'h0F, 32'h1);
      active_threshold = tile_threshold(next_tile);
    end
    segment_first = next_tile;
    last = next_tile;
    while (last < tile_count && tile_segment(last) == segment)
      last++;
    fork
      begin
        while (next_tile < last) begin
          errors_raised = errors_raised | tile_error(next_tile);
          send_tile();
        end
      end
      begin
        wait_tiles(last, 40 * TILE_BOUND);
      end
      begin
        if (ready_eighths < 8) begin
          while (tiles_out < last) begin
            @(negedge clk);
            m_axis_tready = $urandom_range(7) < ready_eighths;
          end
          m_axis_tready = 1'b1;
        end
      end
    join
  endtask

  // -------------------------------------------------------------------------
  // Latencies of the first tile
  // -------------------------------------------------------------------------

  localparam int EVENTS = 10;

  bit    timing = 1'b0;
  int    event_cycle [EVENTS];
  logic  [EVENTS-1:0] event_now;
  string event_name [EVENTS] = '{"tile_start", "last correlation read", "last correlation word",
                                 "corr_done", "track_done", "first combining read",
                                 "first combined group", "first output beat", "half_free",
                                 "last output beat"};

  assign event_now = {
    m_axis_tvalid & m_axis_tready & m_axis_tlast,
    dut.half_free,
    m_axis_tvalid,
    dut.combined_valid,
    dut.rd_valid & dut.u_sequencer.tag[0][20],
    dut.track_done,
    dut.corr_done,
    dut.word_corr_last,
    dut.rd_valid & dut.u_sequencer.tag[0][1],
    dut.tile_start
  };

  initial
    foreach (event_cycle[k])
      event_cycle[k] = -1;

  always @(posedge clk)
    if (timing)
      for (int k = 0; k < EVENTS; k++)
        if (event_now[k] && event_cycle[k] < 0)
          event_cycle[k] = cycle;

  task automatic report_latencies();
    for (int k = 1; k < EVENTS; k++)
      $display("control_top: %0d lanes, %-22s %5d cycles after tile_start", LANES,
               event_name[k], event_cycle[k] - event_cycle[0]);
  endtask

  // -------------------------------------------------------------------------
  // Clock gate cover
  // -------------------------------------------------------------------------

  // A unit that has work in a cycle needs the edge at its end, so its gate
  // enable must already be high; the ingest stream input and the register
  // events land on ungated flops first and are left out.
  localparam int UNITS = 8;

  logic [UNITS-1:0] needs_edge;
  int               gate_misses = 0;

  assign needs_edge[0] = dut.u_ingest.head_valid | dut.u_ingest.wr_valid | dut.tile_valid |
                         (dut.u_ingest.half_held != 2'b00) | dut.count_error_event |
                         dut.subcarrier_error_event | dut.tile_accept | dut.half_free;
  assign needs_edge[1] = dut.tile_memory_busy;
  assign needs_edge[2] = dut.sequencer_busy | dut.track_done | dut.fifo_push;
  assign needs_edge[3] = dut.correlator_busy | dut.word_valid;
  assign needs_edge[4] = dut.tracker_busy | dut.tile_start | dut.corr_done;
  assign needs_edge[5] = dut.combiner_busy | dut.word_valid;
  assign needs_edge[6] = dut.smoother_busy | dut.tile_start | dut.combined_valid;
  assign needs_edge[7] = dut.output_busy | dut.comb_start | dut.smoothed_valid;

  always @(negedge clk) begin
    if (checking && rst_n && !dut.core_reset[0]) begin
      for (int u = 0; u < UNITS; u++) begin
        if (needs_edge[u] && !dut.gate_enable[u]) begin
          gate_misses++;
          if (gate_misses <= 5)
            fail($sformatf("unit %0d has work behind a closed clock gate", u));
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // The core reset must hold while rst_n is low, whatever the configuration side does
  bit holding = 1'b0;
  int early_ends = 0;

  always @(posedge clk)
    if (holding && dut.core_reset[0] !== 1'b1)
      early_ends++;

  task automatic settle();
    repeat (200) @(posedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  initial begin : main
    logic [31:0] value;
    int          spacing;
    int          shortest;
    int          longest;

    // Both resets at their minimum lengths from power-up
    #(RST_MIN_NS);
    rst_n = 1'b1;
    #(CFG_MIN_NS);
    cfg_rst_n = 1'b1;
    settle();
    checking = 1'b1;
    if (tile_count == 0)
      fail("no tiles in the vectors");

    // Reset values and access kinds
    cfg_expect(8'h00, 32'h4A434501);
    cfg_expect(8'h01, 32'h0);
    cfg_expect(8'h02, 32'h0);
    cfg_expect(8'h03, 32'h0);
    cfg_expect(8'h04, 32'h00002000);
    cfg_expect(8'h05, 32'h033198CD);
    cfg_expect(8'h06, 32'h00000400);
    cfg_expect(8'h07, 32'h00000100);
    cfg_expect(8'h08, 32'h00010000);
    cfg_expect(8'h09, 32'h01000000);
    cfg_expect(8'h0F, 32'h0);
    cfg_expect(8'h0A, 32'h0);
    cfg_write(8'h00, 32'h12345678);
    cfg_write(8'h03, 32'h12345678);
    cfg_write(8'h0A, 32'h12345678);
    cfg_expect(8'h00, 32'h4A434501);
    cfg_expect(8'h03, 32'h0);
    cfg_expect(8'h0A, 32'h0);
    cfg_write(8'h05, 32'hFFFFFFFF);
    cfg_expect(8'h05, 32'h3FFFFFFF);
    cfg_write(8'h05, 32'h033198CD);
    if (dut.threshold !== 16'h2000)
      fail("active threshold changed before commit");
    cfg_write(8'h04, 32'h0);
    cfg_write(8'h0F, 32'h1);
    if (dut.threshold !== 16'h0)
      fail("commit did not reach the active threshold");
    cfg_expect(8'h04, 32'h0);
    active_threshold = 16'h0;

    // Full tiles back to back in three arrival orders, windows of every length
    timing = 1'b1;
    run_segment(SEGMENT_ORDERS, 8);
    timing = 1'b0;
    report_latencies();
    shortest = TILE_BOUND * 10;
    longest = 0;
    for (int k = segment_first + 2; k < next_tile; k++) begin
      spacing = tile_end_cycles[k] - tile_end_cycles[k-1];
      shortest = spacing < shortest ? spacing : shortest;
      longest = spacing > longest ? spacing : longest;
    end
    spacing = (tile_end_cycles[next_tile-1] - tile_end_cycles[segment_first+1]) /
              (next_tile - segment_first - 2);
    $display("control_top: %0d lanes, full tile spacing %0d cycles (%0d to %0d), bound %0d",
             LANES, spacing, shortest, longest, TILE_BOUND);
    if (longest > TILE_BOUND)
      fail($sformatf("tile spacing %0d cycles, bound %0d", longest, TILE_BOUND));
    cfg_expect(8'h03, 32'(next_tile));
    cfg_expect(8'h02, 32'h0);

    // One-slot, short, long and wrapping tiles and a bad subcarrier
    run_segment(SEGMENT_SIZES, 8);
    wait_tiles(next_tile, 20000);
    cfg_expect(8'h02, 32'(errors_raised));
    cfg_write(8'h02, 32'h1);
    cfg_expect(8'h02, 32'(errors_raised & 2'b10));
    cfg_write(8'h02, 32'h2);
    cfg_expect(8'h02, 32'h0);

    // One-slot windows under backpressure
    run_segment(SEGMENT_BACKPRESSURE, 1);
    wait_tiles(next_tile, 20000);
    cfg_expect(8'h03, 32'(next_tile));

    // Configuration reset alone at its minimum length, during a read
    for (int k = 0; k < 8; k++) begin
      @(posedge cfg_clk);
      cfg_we   <= 1'b0;
      cfg_addr <= 8'h00;
      cfg_req  <= 1'b1;
      repeat (k % 4) @(posedge cfg_clk);
      #(real'($urandom_range(9000)) / 1000.0);
      cfg_rst_n = 1'b0;
      cfg_req  <= 1'b0;
      #(CFG_MIN_NS);
      cfg_rst_n = 1'b1;
      repeat (30) begin
        @(posedge cfg_clk);
        if (cfg_ack)
          fail("a read dropped by the configuration reset was acknowledged");
      end
    end
    if (dut.threshold !== active_threshold)
      fail("configuration reset changed the core");
    cfg_expect(8'h03, 32'(next_tile));

    // Configuration reset at its minimum length in each cfg_clk cycle of a
    // write and of a read, early and late in the cycle, and the next access
    // raised as the reset ends: the dropped access is performed at most once
    // and before the reset ends, and the next one exactly once with its own data
    for (int offset = 0; offset < 12; offset++) begin
      for (int late = 0; late < 2; late++) begin
        for (int write = 0; write < 2; write++) begin
          logic [31:0] dropped;
          int          first_access;
          dropped = 32'h0ABCDE00 + 32'(offset);
          @(posedge cfg_clk);
          first_access = core_accesses;
          cfg_we    <= write[0];
          cfg_addr  <= write ? 8'h05 : 8'h04;
          cfg_wdata <= dropped;
          cfg_req   <= 1'b1;
          repeat (offset) @(posedge cfg_clk);
          #(late ? 7.0 : 1.0);
          cfg_rst_n = 1'b0;
          cfg_req   = 1'b0;
          #(CFG_MIN_NS);
          if (core_accesses - first_access > 1)
            fail($sformatf("access dropped at offset %0d performed %0d times", offset,
                           core_accesses - first_access));
          else if (core_accesses != first_access &&
                   (core_we_seen !== write[0] || core_addr_seen !== (write ? 8'h05 : 8'h04)))
            fail($sformatf("access dropped at offset %0d performed at address %02h", offset,
                           core_addr_seen));
          cfg_rst_n = 1'b1;

          first_access = core_accesses;
          cfg_we    = write[0];
          cfg_addr  = write ? 8'h05 : 8'h00;
          cfg_wdata = 32'h02E0F12C;
          cfg_req   = 1'b1;
          do @(posedge cfg_clk); while (!cfg_ack);
          value = cfg_rdata;
          cfg_req <= 1'b0;
          do @(posedge cfg_clk); while (cfg_ack);
          if (write) begin
            expect_core_access($sformatf("write after a reset at offset %0d", offset), first_access,
                               1'b1, 8'h05, 32'h02E0F12C);
            cfg_expect(8'h05, 32'h02E0F12C);
          end else begin
            expect_core_access($sformatf("read after a reset at offset %0d", offset), first_access,
                               1'b0, 8'h00, '0);
            if (value !== 32'h4A434501)
              fail($sformatf("ID read after a reset at offset %0d gives %08h", offset, value));
          end
          cfg_expect(8'h00, 32'h4A434501);
        end
      end
    end
    cfg_write(8'h05, 32'h033198CD);
    cfg_expect(8'h04, 32'(active_threshold));
    if (dut.threshold !== active_threshold)
      fail("configuration reset changed the core");

    // Configuration reset inside a long core reset: the core stays in reset
    for (int k = 0; k < 4; k++) begin
      rst_n = 1'b0;
      #(RST_MIN_NS + real'($urandom_range(5000)) / 1000.0);
      if (dut.core_reset[0] !== 1'b1)
        fail("core reset not running after its minimum length");
      holding = 1'b1;
      cfg_rst_n = 1'b0;
      #(CFG_MIN_NS + real'($urandom_range(10000)) / 1000.0);
      cfg_rst_n = 1'b1;
      repeat (400) @(posedge clk);
      holding = 1'b0;
      rst_n = 1'b1;
      settle();
      cfg_expect(8'h04, 32'h00002000);
    end
    if (early_ends != 0)
      fail($sformatf("core reset dropped for %0d cycles while rst_n was low", early_ends));
    active_threshold = 16'h2000;

    // Core reset at the minimum length while a write is in flight, at each cfg_clk offset
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          cfg_write(8'h04, 32'h00001000 + offset);
        end
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge clk);
          core_reset(RST_MIN_NS);
        end
      join
      settle();
      repeat (8) @(posedge cfg_clk);
      cfg_access(1'b0, 8'h04, '0, value);
      if (value !== 32'h2000 && value !== 32'h1000 + offset)
        fail($sformatf("threshold %08h after a reset at offset %0d", value, offset));
      cfg_expect(8'h03, 32'd0);
    end

    // A request level held high across a core reset is served before it only
    begin
      int first_access;
      first_access = core_accesses;
      @(posedge cfg_clk);
      force dut.core_req = 1'b1;
      repeat (40) @(posedge clk);
      if (core_accesses - first_access != 1)
        fail($sformatf("held request served %0d times before the core reset",
                       core_accesses - first_access));
      core_reset(RST_MIN_NS);
      settle();
      if (core_accesses - first_access != 1)
        fail($sformatf("held request served %0d times after the core reset",
                       core_accesses - first_access - 1));
      // Released low, the value the idle port itself drives
      force dut.core_req = 1'b0;
      settle();
      release dut.core_req;
      cfg_expect(8'h00, 32'h4A434501);
    end

    // Core reset alone at its minimum length, at random phases
    for (int k = 0; k < 12; k++) begin
      cfg_write(8'h04, 32'h00001234);
      #(real'($urandom_range(20000)) / 1000.0);
      core_reset(RST_MIN_NS);
      settle();
      cfg_expect(8'h04, 32'h00002000);
    end

    // A tile right after a core reset
    core_reset(RST_MIN_NS);
    active_threshold = 16'h2000;
    run_segment(SEGMENT_AFTER_RESET, 8);
    wait_tiles(next_tile, 20000);
    cfg_expect(8'h03, 32'd1);

    if (next_out != out_total(tile_count))
      fail($sformatf("%0d output beats, the model gives %0d", next_out, out_total(tile_count)));

    repeat (100) @(posedge clk);
    if (dut.gate_enable != '0)
      fail($sformatf("clock gates open when idle: %b", dut.gate_enable));

    $display("control_top: %0d lanes, %0d tiles, %0d beats, %0d data words checked, %0d gate misses",
             LANES, tiles_out, next_out, data_checked, gate_misses);
    if (errors == 0)
      $display("TEST PASS control_top");
    else
      $display("TEST FAIL control_top %0d errors", errors);
    $finish;
  end

  function automatic int out_total(int tiles_before);
    int total;
    total = 0;
    for (int t = 0; t < tiles_before; t++)
      total += int'(tiles[t][15:0]);
    return total;
  endfunction

  initial begin : watchdog
    #1ms;
    $display("TEST FAIL control_top watchdog");
    $finish;
  end

endmodule
