// ---------------------------------------------------------------------------
// dmrs_jce_tb.sv  Self-checking top-level testbench of the estimator
// ---------------------------------------------------------------------------

module dmrs_jce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Limits and register addresses
  // -------------------------------------------------------------------------

  localparam int  MAX_IN_BEATS    = 16384;
  localparam int  MAX_OUT_BEATS   = 8192;
  localparam int  MAX_TILES       = 32;
  localparam int  MAX_WRITES      = 256;
  localparam int  MAX_REPORTS     = 12;
  localparam int  PROGRESS_LIMIT  = 30000;
  localparam int  TILE_CYCLES_MAX = 6272;
  localparam int  RESET_QUIET     = 64;
  localparam real CFG_PERIOD_NS   = 10.0;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_ERROR     = 8'h02;
  localparam logic [7:0] ADDR_TILES     = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_SMOOTHER  = 8'h05;
  localparam logic [7:0] ADDR_COMMIT    = 8'h0F;

  localparam logic [7:0] KIND_UNMAPPED = 8'd0;
  localparam logic [7:0] KIND_CONSTANT = 8'd1;
  localparam logic [7:0] KIND_STATUS   = 8'd2;
  localparam logic [7:0] KIND_ERROR    = 8'd3;
  localparam logic [7:0] KIND_COUNTER  = 8'd4;
  localparam logic [7:0] KIND_STAGED   = 8'd5;
  localparam logic [7:0] KIND_COMMIT   = 8'd6;

  // Reset lengths in cycles of clk (T) and cfg_clk (C): rst_n 8 T + 4 C,
  // cfg_rst_n 4 C + 6 T, each the same when both are asserted together
  localparam int CORE_RESET_T     = 8;
  localparam int CORE_RESET_C     = 4;
  localparam int CFG_RESET_C      = 4;
  localparam int CFG_RESET_T      = 6;
  localparam int CORE_RESET_TAIL  = 6;
  localparam int CFG_ACK_EDGES    = 3;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real    period_ns = 0.7407;
  real    core_reset_min_ns;
  real    cfg_reset_min_ns;
  real    cfg_phase_ns = 0.0;
  int     seed = 1;
  string  test_name = "workload";
  logic   clk = 1'b0;
  logic   cfg_clk = 1'b0;
  bit     clocks_on = 1'b0;

  // Edges are placed from the start time so that rounding never accumulates
  initial begin : core_clock
    real start;
    longint edges;
    wait (clocks_on);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  // cfg_clk rises at cfg_phase_ns and every 10 ns after, and runs from time 0
  initial begin : configuration_clock
    real start;
    longint edges;
    wait (clocks_on);
    cfg_clk = cfg_phase_ns >= CFG_PERIOD_NS / 2.0;
    start = cfg_clk ? cfg_phase_ns - CFG_PERIOD_NS : cfg_phase_ns - CFG_PERIOD_NS / 2.0;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * CFG_PERIOD_NS / 2.0 - $realtime);
      cfg_clk = ~cfg_clk;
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
  logic         m_axis_tready = 1'b0;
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
  // Vectors
  // -------------------------------------------------------------------------

  // Input beat: [127:0] tdata, [140:128] tuser, [141] tlast
  logic [143:0] in_beats [MAX_IN_BEATS];

  // Output beat: [127:0] tdata, [143:128] tuser, [144] tlast, [145] data left open
  logic [159:0] out_beats [MAX_OUT_BEATS];

  // Tile: [15:0] output beats, [31:16] input beats, [47:32] ERROR bits raised
  logic [47:0] tile_table [MAX_TILES];

  // Register write: [31:0] data, [39:32] address, [47:40] tile (FF ends the list)
  logic [47:0] write_list [MAX_WRITES];

  // Register map: [31:0] reset value, [63:32] readable and writable bits, [71:64] kind
  logic [71:0] register_map [256];

  int tile_count = 0;
  int write_count = 0;
  int in_start  [MAX_TILES + 1];
  int out_start [MAX_TILES + 1];

  task automatic load_vectors(input string name);
    string base;
    int in_total;
    int out_total;
    base = {"tests/cases/", name};
    foreach (tile_table[t]) tile_table[t] = '0;
    foreach (write_list[w]) write_list[w] = '1;
    foreach (register_map[a]) register_map[a] = '0;
    $readmemh({base, ".tiles.hex"}, tile_table);
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);
    $readmemh({base, ".regs.hex"}, write_list);
    $readmemh("tests/cases/registers.hex", register_map);

    tile_count = 0;
    in_total = 0;
    out_total = 0;
    while (tile_count < MAX_TILES && tile_table[tile_count][31:0] != 0) begin
      in_start[tile_count] = in_total;
      out_start[tile_count] = out_total;
      in_total += int'(tile_table[tile_count][31:16]);
      out_total += int'(tile_table[tile_count][15:0]);
      tile_count++;
    end
    in_start[tile_count] = in_total;
    out_start[tile_count] = out_total;

    write_count = 0;
    while (write_count < MAX_WRITES && write_list[write_count][47:40] != 8'hFF)
      write_count++;

    $display("case %s: %0d tiles, %0d input beats, %0d output beats, %0d register writes",
             name, tile_count, in_total, out_total, write_count);
    if (tile_count == 0 || register_map[ADDR_ID][71:64] != KIND_CONSTANT) begin
      $display("BENCH FAIL vectors of case %s are missing", name);
      $error("no vectors");
      $finish;
    end
  endtask

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  int errors = 0;
  bit finishing = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t] %s", $realtime, message);
    if (errors >= MAX_REPORTS)
      finish_run();
  endtask

  // -------------------------------------------------------------------------
  // Cycle count, reset state and watchdog
  // -------------------------------------------------------------------------

  longint cycle = 0;
  longint last_progress = 0;
  real    core_reset_fall_ns = 0.0;
  real    core_reset_rise_ns = 0.0;
  bit     core_held = 1'b0;
  int     quiet_cycles = 0;

  // The core reset has reached every register once rst_n has been low for
  // its minimum length, and the units leave it 6 cycles after rst_n rises
  always @(negedge clk) begin : cycle_count
    cycle++;
    quiet_cycles = rst_n ? quiet_cycles + 1 : 0;
    if (!rst_n)
      core_held = $realtime - core_reset_fall_ns >= core_reset_min_ns + period_ns;
    else if (quiet_cycles >= CORE_RESET_TAIL)
      core_held = 1'b0;
    if (clocks_on && !finishing && cycle - last_progress > PROGRESS_LIMIT) begin
      last_progress = cycle;
      fail($sformatf("watchdog: no beat or register access for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      last_progress = cycle;
    end
  endtask

  // -------------------------------------------------------------------------
  // Input stream source
  // -------------------------------------------------------------------------

  int  source_next = 0;
  int  source_limit = 0;
  int  source_gap_percent = 0;
  bit  source_fire = 1'b0;
  bit  source_flush = 1'b0;
  int  source_flush_to = 0;
  longint source_taken = 0;
  int  tiles_closed = 0;
  int  tiles_left = 0;
  int  ready_low_cycles = 0;

  // DUT outputs change only at the rising edge, so the values seen at the
  // falling edge are those that the next rising edge samples.
  always @(negedge clk) begin : source
    if (source_flush) begin
      source_flush = 1'b0;
      source_fire = 1'b0;
      source_next = source_flush_to;
      source_limit = source_flush_to;
      s_axis_tvalid = 1'b0;
    end

    if (source_fire) begin
      source_next++;
      source_taken++;
      if (s_axis_tlast)
        tiles_closed++;
      last_progress = cycle;
    end

    // An offered beat stays until it is taken
    if (!s_axis_tvalid || source_fire) begin
      if (source_next < source_limit
          && !(source_gap_percent > 0 && $urandom_range(99, 0) < source_gap_percent)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = in_beats[source_next][127:0];
        s_axis_tuser = in_beats[source_next][140:128];
        s_axis_tlast = in_beats[source_next][141];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end

    if (core_held && s_axis_tready)
      fail("s_axis_tready is high while the core is in reset");

    // s_axis_tready drops only for a write that meets a read, which takes a
    // held tile and waits one cycle, or for a complete tile behind a held one
    ready_low_cycles = s_axis_tready ? 0 : ready_low_cycles + 1;
    if (monitor_on && rst_n && quiet_cycles > RESET_QUIET) begin
      if (tiles_closed == tiles_left && ready_low_cycles > 0)
        fail($sformatf("s_axis_tready is low with no complete tile held (%0d tiles closed and out)",
                       tiles_closed));
      else if (tiles_closed == tiles_left + 1 && ready_low_cycles > 1)
        fail($sformatf("s_axis_tready is low for %0d cycles with one complete tile held",
                       ready_low_cycles));
    end
    source_fire = s_axis_tvalid && s_axis_tready;
  end

  // Drop the beat on offer and continue from the first beat of a tile
  task automatic source_restart(input int tile);
    source_flush_to = in_start[tile];
    source_flush = 1'b1;
    @(negedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Output stream sink and checker
  // -------------------------------------------------------------------------

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_SWEEP,
    SINK_BURSTS,
    SINK_HOLD,
    SINK_HOLD_LAST
  } sink_mode_t;

  sink_mode_t sink_mode = SINK_READY;
  int  sink_percent = 50;
  int  sink_sweep_high = 0;
  int  sink_sweep_count = 0;
  int  sink_burst_left = 0;
  bit  sink_burst_low = 1'b0;
  bit  monitor_on = 1'b0;
  int  expect_next = 0;
  int  expect_end = 0;
  int  tiles_done = 0;
  longint tile_done_cycle [MAX_TILES];
  real    tile_done_ns [MAX_TILES];
  bit  held_valid = 1'b0;
  logic [144:0] held_beat = '0;
  logic [31:0] error_bits = '0;
  logic [31:0] tiles_counted = '0;

  function automatic bit sink_next_ready();
    case (sink_mode)
      SINK_READY:  return 1'b1;
      SINK_HOLD:   return 1'b0;
      SINK_RANDOM: return $urandom_range(99, 0) < sink_percent;

      // every beat but the last of a tile, which waits on offer
      SINK_HOLD_LAST: return !(m_axis_tvalid && m_axis_tlast);

      // one low cycle after 0, 1, .. 15 high cycles in turn
      SINK_SWEEP: begin
        if (sink_sweep_count == 0) begin
          sink_sweep_high = (sink_sweep_high + 1) % 16;
          sink_sweep_count = sink_sweep_high;
          return 1'b0;
        end
        sink_sweep_count--;
        return 1'b1;
      end

      // low stretches of 20 to 600 cycles between short bursts
      SINK_BURSTS: begin
        if (sink_burst_left == 0) begin
          sink_burst_low = !sink_burst_low;
          sink_burst_left = sink_burst_low ? $urandom_range(600, 20) : $urandom_range(40, 1);
        end
        sink_burst_left--;
        return !sink_burst_low;
      end

      default: return 1'b1;
    endcase
  endfunction

  function automatic int tile_of_beat(input int index);
    for (int t = 0; t < tile_count; t++)
      if (index < out_start[t + 1])
        return t;
    return tile_count;
  endfunction

  task automatic check_beat();
    logic [159:0] expected;
    string note;
    int tile;
    bit match;
    last_progress = cycle;
    if (expect_next >= expect_end) begin
      fail($sformatf("extra output beat: tuser %h tlast %b tdata %h",
                     m_axis_tuser, m_axis_tlast, m_axis_tdata));
      return;
    end

    expected = out_beats[expect_next];
    tile = tile_of_beat(expect_next);
    match = m_axis_tuser == expected[143:128] && m_axis_tlast == expected[144]
            && (expected[145] || m_axis_tdata == expected[127:0]);
    note = expected[145] ? "open" : $sformatf("%h", expected[127:0]);
    if (!match)
      fail($sformatf("output beat %0d (tile %0d, beat %0d of %0d): expected tuser %h tlast %b tdata %s, got tuser %h tlast %b tdata %h",
                     expect_next, tile, expect_next - out_start[tile],
                     out_start[tile + 1] - out_start[tile], expected[143:128], expected[144],
                     note, m_axis_tuser, m_axis_tlast, m_axis_tdata));

    if (expected[144]) begin
      tile_done_cycle[tile] = cycle;
      tile_done_ns[tile] = $realtime;
      tiles_done++;
      tiles_counted++;
      error_bits |= 32'(tile_table[tile][47:32]);
    end
    expect_next++;
  endtask

  longint out_stall_cycles = 0;
  longint in_wait_cycles = 0;
  int     stall_run = 0;
  int     longest_stall = 0;
  int     core_resets = 0;
  int     cfg_resets = 0;
  int     cfg_accesses = 0;

  always @(negedge clk) begin : sink
    m_axis_tready = monitor_on ? sink_next_ready() : 1'b0;

    if (m_axis_tvalid && !m_axis_tready && rst_n) begin
      out_stall_cycles++;
      stall_run++;
      longest_stall = stall_run > longest_stall ? stall_run : longest_stall;
    end else begin
      stall_run = 0;
    end
    if (s_axis_tvalid && !s_axis_tready && rst_n)
      in_wait_cycles++;

    if (monitor_on && held_valid && quiet_cycles > RESET_QUIET) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != held_beat)
        fail("m_axis beat changed while m_axis_tready was low");
    end
    if (core_held && m_axis_tvalid)
      fail("m_axis_tvalid is high while the core is in reset");

    if (monitor_on && m_axis_tvalid && m_axis_tready && !core_held)
      check_beat();
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
      tiles_left++;

    held_valid = m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // Tiles cut by a core reset are skipped; the stream resumes at a tile
  task automatic expect_from_tile(input int tile);
    expect_next = out_start[tile];
  endtask

  task automatic wait_output_through(input int tile);
    while (expect_next < out_start[tile + 1])
      @(negedge clk);
  endtask

  task automatic wait_output_started(input int tile);
    while (expect_next <= out_start[tile])
      @(negedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Register port master
  // -------------------------------------------------------------------------

  logic [31:0] staged [256];
  bit  cfg_aborted = 1'b0;
  bit  cfg_ack_seen = 1'b0;
  bit  cfg_req_sampled = 1'b0;
  int  cfg_reset_cycles = 0;
  real cfg_ack_ns = 0.0;
  real cfg_done_ns = -1.0;
  logic [31:0] read_value = '0;

  function automatic logic [7:0] register_kind(input logic [7:0] address);
    return register_map[address][71:64];
  endfunction

  task automatic reset_shadow();
    for (int a = 0; a < 256; a++)
      staged[a] = register_map[a][31:0];
    error_bits = '0;
    tiles_counted = '0;
  endtask

  function automatic logic [31:0] expected_read(input logic [7:0] address, input logic [31:0] status);
    case (register_kind(address))
      KIND_CONSTANT: return register_map[address][31:0];
      KIND_STATUS:   return status;
      KIND_ERROR:    return error_bits;
      KIND_COUNTER:  return tiles_counted;
      KIND_STAGED:   return staged[address];
      default:       return '0;
    endcase
  endfunction

  // The shadow is read and updated when cfg_ack rises, which places the
  // access before or after a core reset exactly as the block performed it.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input logic [31:0] status, input bit check, input bit at_once);
    int waited;
    logic [31:0] expected;
    // Back to back, the next request rises in the cycle that saw cfg_ack low
    cfg_aborted = 1'b0;
    if (!at_once && $realtime != cfg_done_ns)
      @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    // An access at once may start at the instant of a falling edge; sample from the next one
    #(0.001);
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        cfg_aborted = 1'b1;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("register access to %h got no cfg_ack", address));
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack);
    cfg_ack_ns = $realtime;
    cfg_accesses++;
    read_value = cfg_rdata;
    last_progress = cycle;

    if (write) begin
      case (register_kind(address))
        KIND_STAGED: staged[address] = data & register_map[address][63:32];
        KIND_ERROR:  error_bits = error_bits & ~data;
        default: ;
      endcase
    end else if (check) begin
      expected = expected_read(address, status);
      if (cfg_rdata !== expected)
        fail($sformatf("register %h read %h, expected %h", address, cfg_rdata, expected));
    end
    cfg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        cfg_aborted = 1'b1;
        return;
      end
      if (waited > 4000) begin
        fail($sformatf("cfg_ack of the access to %h never fell", address));
        return;
      end
    end while (cfg_ack);
    cfg_done_ns = $realtime;
    last_progress = cycle;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    cfg_access(1'b1, address, data, '0, 1'b0, at_once);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] status = '0,
                            input bit at_once = 1'b0);
    cfg_access(1'b0, address, '0, status, 1'b1, at_once);
  endtask

  task automatic check_all_registers();
    for (int a = 0; a < 16; a++)
      check_read(8'(a));
    check_read(8'h10);
    check_read(8'h5A);
    check_read(8'hFF);
  endtask

  // An access may still be acknowledged at the first 3 rising edges after
  // cfg_rst_n falls, and cfg_ack is low from the fourth until the reset ends.
  // After it, cfg_ack rises only for a request that the port has sampled,
  // so an access dropped by the reset is never acknowledged late.
  always @(posedge cfg_clk) begin : cfg_sample
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    cfg_req_sampled = cfg_req;
  end

  always @(negedge cfg_clk) begin : cfg_monitor
    if (clocks_on && !cfg_rst_n && cfg_reset_cycles > CFG_ACK_EDGES && cfg_ack)
      fail("cfg_ack is high during the configuration reset");
    if (clocks_on && cfg_rst_n && cfg_ack && !cfg_ack_seen && !cfg_req_sampled)
      fail("cfg_ack rose with no request");
    if (cfg_ack && !cfg_ack_seen && core_held)
      fail("cfg_ack rose during the core reset");
    cfg_ack_seen = cfg_ack;
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic core_reset_fall();
    core_resets++;
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
  endtask

  // Tiles cut by the reset count as neither closed nor out
  task automatic core_reset_rise();
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
    reset_shadow();
    tiles_closed = 0;
    tiles_left = 0;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_reset_fall();
    #(length_ns);
    core_reset_rise();
  endtask

  // The register master shares the configuration reset and drops its request at once
  task automatic cfg_reset_pulse(input real length_ns);
    cfg_resets++;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Tile playback with staged settings
  // -------------------------------------------------------------------------

  function automatic bit has_writes(input int tile);
    for (int w = 0; w < write_count; w++)
      if (int'(write_list[w][47:40]) == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic stage_writes(input int tile);
    for (int w = 0; w < write_count; w++)
      if (int'(write_list[w][47:40]) == tile)
        cfg_write(write_list[w][39:32], write_list[w][31:0]);
  endtask

  // The settings of tile t are staged while tile t-1 still waits for its
  // last beat, and committed after tile t-1 has shown its first output beat
  // and before the last beat of tile t, so that each tile takes its own set.
  task automatic play_tiles(input int first, input int last);
    if (has_writes(first)) begin
      stage_writes(first);
      cfg_write(ADDR_COMMIT, 32'h1);
    end
    for (int t = first; t <= last; t++) begin
      if (t > first && has_writes(t)) begin
        source_limit = in_start[t + 1] - 1;
        wait_output_started(t - 1);
        cfg_write(ADDR_COMMIT, 32'h1);
      end
      if (t < last && has_writes(t + 1)) begin
        source_limit = in_start[t + 1] - 1;
        stage_writes(t + 1);
      end
      source_limit = in_start[t + 1];
    end
  endtask

  task automatic play_all();
    play_tiles(0, tile_count - 1);
    wait_output_through(tile_count - 1);
  endtask

  // -------------------------------------------------------------------------
  // Throughput
  // -------------------------------------------------------------------------

  task automatic report_spacing(input string figure, input int first, input int last);
    real spacing;
    spacing = real'(tile_done_cycle[last] - tile_done_cycle[first]) / real'(last - first);
    $display("FIGURE %s %0d", figure, $rtoi(spacing + 0.5));
    if (spacing > TILE_CYCLES_MAX)
      fail($sformatf("%s is %0.1f cycles, above %0d", figure, spacing, TILE_CYCLES_MAX));
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  task automatic run_workload();
    real idle_start;
    play_all();
    report_spacing("tile_cycles", 1, tile_count - 1);
    $display("FIGURE load_start_ns %0d", $rtoi(tile_done_ns[1]));
    $display("FIGURE load_end_ns %0d", $rtoi(tile_done_ns[tile_count - 1]));
    wait_cycles(200);
    idle_start = $realtime;
    wait_cycles(4000);
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  task automatic run_orders();
    play_all();
    report_spacing("tile_cycles_time_order", 1, 3);
    report_spacing("tile_cycles_antenna_fastest", 5, 7);
  endtask

  task automatic run_adversarial();
    play_all();
    report_spacing("tile_cycles_adversarial", 1, tile_count - 1);
  endtask

  task automatic run_sizes();
    source_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    play_all();
    wait_cycles(200);
    check_read(ADDR_STATUS);
    check_read(ADDR_TILES);
    check_read(ADDR_ERROR);
    if (error_bits != 32'h3)
      fail($sformatf("the case raises ERROR bits %h, both expected", error_bits));
    cfg_write(ADDR_ERROR, 32'h1);
    check_read(ADDR_ERROR);
    cfg_write(ADDR_ERROR, 32'h2);
    check_read(ADDR_ERROR);
  endtask

  task automatic run_backpressure();
    play_tiles(0, tile_count - 1);

    // Single low cycles at every offset, then heavy random backpressure
    sink_mode = SINK_SWEEP;
    wait_output_through(0);
    sink_mode = SINK_RANDOM;
    sink_percent = 15;
    while (expect_next < (out_start[1] + out_start[2]) / 2)
      @(negedge clk);

    // Long low stretches up to the end of tile 1
    sink_mode = SINK_BURSTS;
    while (expect_next < out_start[2] - 6 || source_next < in_start[3])
      @(negedge clk);

    // Stall across the boundary of tiles 1 and 2, with tile 2 stored
    sink_mode = SINK_HOLD;
    if (expect_next >= out_start[2])
      fail($sformatf("the long stall starts after tile 1 has left (beat %0d)", expect_next));
    $display("long stall from output beat %0d of tile 1, %0d before its end, tile 2 stored",
             expect_next - out_start[1], out_start[2] - expect_next);
    wait_cycles(900);
    cfg_access(1'b0, ADDR_STATUS, '0, '0, 1'b0, 1'b0);
    if (!read_value[0])
      fail($sformatf("STATUS reads %h during a stall with tiles held", read_value));
    wait_cycles(800);

    // Tile 2 cannot start combining behind tile 1's slot information, so
    // tile 3 fills the free half and waits
    while (source_next < in_start[4] || source_fire)
      @(negedge clk);
    wait_cycles(20);
    check_read(ADDR_STATUS, 32'h3);
    $display("stall of %0d cycles, STATUS %h with tile 2 held and tile 3 waiting", stall_run,
             read_value);
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    wait_output_through(tile_count - 1);
  endtask

  task automatic run_idle();
    wait_cycles(5000);
    check_read(ADDR_ID);
    check_read(ADDR_THRESHOLD);

    // Tile 0 trickles in, so the memory often holds a lone write
    source_gap_percent = 90;
    play_tiles(0, 0);
    while (source_next < in_start[1])
      @(negedge clk);
    source_gap_percent = 0;

    // TILES read while the last beat of tile 0 is on offer, then once it is taken
    sink_mode = SINK_HOLD_LAST;
    while (!(m_axis_tvalid && m_axis_tlast))
      @(negedge clk);
    wait_cycles(20);
    check_read(ADDR_TILES);
    if (expect_next >= out_start[1])
      fail("the last beat of tile 0 left during the TILES read");
    sink_mode = SINK_READY;
    wait_output_through(0);
    wait_cycles(1);
    check_read(ADDR_TILES, '0, 1'b1);
    wait_cycles(5000);
    check_read(ADDR_TILES);
    play_tiles(1, tile_count - 1);
    wait_output_through(tile_count - 1);
  endtask

  task automatic run_core_reset();
    source_gap_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    play_tiles(0, 2);
    while (expect_next < out_start[1] + 40 || source_next < in_start[2] + 700)
      @(negedge clk);

    // Reset in mid-traffic: tile 1 is leaving, tile 2 arriving
    @(negedge clk);
    core_reset_fall();
    source_restart(2);
    #(core_reset_min_ns + 6.0 * period_ns);
    source_restart(3);
    source_limit = in_start[4];
    @(negedge cfg_clk);

    // A beat on offer and a register access in the first cycle after the reset
    core_reset_rise();
    expect_from_tile(3);
    check_read(ADDR_THRESHOLD, '0, 1'b1);
    check_read(ADDR_SMOOTHER);
    check_read(ADDR_TILES);
    play_tiles(3, tile_count - 1);
    wait_output_through(tile_count - 1);
    wait_cycles(200);
    check_all_registers();
  endtask

  task automatic run_cfg_reset();
    source_gap_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    play_tiles(0, tile_count - 1);

    // Reset with no access open, then an access at once
    wait_output_started(1);
    @(negedge cfg_clk);
    cfg_reset_pulse(3.0 * cfg_reset_min_ns);
    check_read(ADDR_THRESHOLD, '0, 1'b1);

    // Reset in each cycle of a write and of a read, then an access at once
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] kept;
      logic [31:0] dropped;
      int accesses;
      kept = staged[ADDR_SMOOTHER];
      dropped = 32'h0ABC_DE00 + offset;
      accesses = cfg_accesses;
      fork
        cfg_write(ADDR_SMOOTHER, dropped);
        begin
          repeat (offset + 1) @(negedge cfg_clk);
          cfg_reset_pulse(cfg_reset_min_ns);
        end
      join

      // A write dropped before its cfg_ack is applied once, with its own
      // data and to its own register, or not at all
      if (cfg_accesses != accesses) begin
        check_read(ADDR_SMOOTHER, '0, 1'b1);
      end else begin
        cfg_access(1'b0, ADDR_SMOOTHER, '0, '0, 1'b0, 1'b1);
        if (read_value == (dropped & register_map[ADDR_SMOOTHER][63:32]))
          staged[ADDR_SMOOTHER] = read_value;
        else if (read_value != kept)
          fail($sformatf("register 05 read %h after a dropped write of %h, expected %h or %h",
                         read_value, dropped, kept, dropped & register_map[ADDR_SMOOTHER][63:32]));
      end
      check_read(ADDR_THRESHOLD);
      cfg_write(ADDR_SMOOTHER, kept);
      check_read(ADDR_SMOOTHER);

      fork
        check_read(ADDR_THRESHOLD);
        begin
          repeat (offset + 1) @(negedge cfg_clk);
          cfg_reset_pulse(cfg_reset_min_ns);
        end
      join
      check_read(ADDR_ID, '0, 1'b1);
    end
    wait_output_through(tile_count - 1);
    wait_cycles(200);
    check_all_registers();
  endtask

  // A core reset meets a write or a read at each cfg_clk offset; the shadow
  // places the access before or after the reset by its cfg_ack.
  int accesses_before_reset = 0;
  int accesses_after_reset = 0;

  task automatic reset_during_access(input bit write, input int offset);
    fork
      if (write)
        cfg_write(ADDR_THRESHOLD, 32'h1000 + offset);
      else
        check_read(ADDR_THRESHOLD);
      begin
        repeat (offset) @(negedge cfg_clk);
        @(negedge clk);
        core_reset_pulse(core_reset_min_ns);
      end
    join
    if (cfg_ack_ns < core_reset_rise_ns)
      accesses_before_reset++;
    else
      accesses_after_reset++;
    wait_cycles(40);
    check_read(ADDR_THRESHOLD);
  endtask

  task automatic run_reset_min();
    // tile 0 after both resets together, from a random start state
    play_tiles(0, 0);
    wait_output_through(0);

    // rst_n alone at its minimum, then tile 1
    @(negedge clk);
    core_reset_pulse(core_reset_min_ns);
    play_tiles(1, 1);
    wait_output_through(1);

    // cfg_rst_n alone at its minimum in the middle of tile 2
    cfg_write(ADDR_THRESHOLD, 32'h0000_3000);
    play_tiles(2, 2);
    wait_output_started(2);
    @(negedge cfg_clk);
    cfg_reset_pulse(cfg_reset_min_ns);
    check_read(ADDR_THRESHOLD, '0, 1'b1);
    wait_output_through(2);

    // both together at their minimum, then tile 3
    @(negedge cfg_clk);
    fork
      core_reset_pulse(core_reset_min_ns);
      cfg_reset_pulse(cfg_reset_min_ns);
    join
    check_all_registers();
    play_tiles(3, 3);
    wait_output_through(3);

    // core reset in each cfg_clk cycle of a write and of a read
    for (int offset = 0; offset < 16; offset++) begin
      reset_during_access(1'b1, offset);
      cfg_write(ADDR_THRESHOLD, 32'h0000_7000 + offset);
      reset_during_access(1'b0, offset);
    end
    $display("core reset at 16 offsets of a write and a read: %0d accesses performed before it, %0d after it",
             accesses_before_reset, accesses_after_reset);

    // tile 4 after the last reset takes the reset settings, not the staged ones
    check_all_registers();
    play_tiles(4, 4);
    wait_output_through(4);
  endtask

  task automatic run_windows();
    source_gap_percent = 5;
    play_all();
  endtask

  task automatic run_registers();
    check_all_registers();

    // Every address written with ones, then with zeros
    for (int a = 0; a < 16; a++)
      cfg_write(8'(a), a == ADDR_COMMIT || a == ADDR_ERROR ? 32'h0 : 32'hFFFF_FFFF);
    cfg_write(8'h10, 32'hFFFF_FFFF);
    cfg_write(8'hFF, 32'hFFFF_FFFF);
    check_all_registers();
    for (int a = 0; a < 16; a++)
      if (a != ADDR_COMMIT)
        cfg_write(8'(a), 32'h0);
    check_all_registers();

    // Unmapped addresses one bit away from a mapped one
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 8; b++)
        if (register_kind(8'(a)) != KIND_UNMAPPED && register_kind(8'(a ^ (1 << b))) == KIND_UNMAPPED)
          cfg_write(8'(a ^ (1 << b)), 32'hA5C3_0000 | 32'(a ^ (1 << b)));
    check_all_registers();
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 8; b++)
        if (register_kind(8'(a)) != KIND_UNMAPPED && register_kind(8'(a ^ (1 << b))) == KIND_UNMAPPED)
          check_read(8'(a ^ (1 << b)));

    // Staged values back to their reset values without a commit
    for (int a = 0; a < 16; a++)
      if (register_kind(8'(a)) == KIND_STAGED)
        cfg_write(8'(a), register_map[a][31:0]);

    play_all();
    wait_cycles(200);
    check_all_registers();
    cfg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    check_read(ADDR_ERROR);
  endtask

  // -------------------------------------------------------------------------
  // Start and end of a run
  // -------------------------------------------------------------------------

  task automatic finish_run();
    finishing = 1'b1;
    if (expect_next != expect_end)
      $display("BENCH FAIL output stopped at beat %0d of %0d", expect_next, expect_end);
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d cycles, %0.0f ns, %0d tiles out, %0d input beats taken",
             test_name, cycle, $realtime, tiles_done, source_taken);
    $display("run %s: %0d cycles of input wait, %0d of output stall (longest %0d), %0d register accesses, %0d core and %0d configuration resets",
             test_name, in_wait_cycles, out_stall_cycles, longest_stall, cfg_accesses, core_resets, cfg_resets);
    if (errors == 0 && expect_next == expect_end) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin : main
    real stretch;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cfg_phase_ns = real'($urandom_range(9999, 0)) / 1000.0;
    $display("run %s: clk %0.4f ns, cfg_clk %0.1f ns starting at %0.3f ns, seed %0d",
             test_name, period_ns, CFG_PERIOD_NS, cfg_phase_ns, seed);
    core_reset_min_ns = CORE_RESET_T * period_ns + CORE_RESET_C * CFG_PERIOD_NS;
    cfg_reset_min_ns = CFG_RESET_C * CFG_PERIOD_NS + CFG_RESET_T * period_ns;
    load_vectors(test_name);
    reset_shadow();
    expect_end = out_start[tile_count];

    // Both resets from time 0, each at its minimum in the reset run
    stretch = test_name == "reset_min" ? 1.0 : 4.0;
    clocks_on = 1'b1;
    core_reset_fall_ns = $realtime;
    fork
      #(stretch * cfg_reset_min_ns) cfg_rst_n = 1'b1;
      #(stretch * core_reset_min_ns) core_reset_rise();
    join
    wait_cycles(CORE_RESET_TAIL);
    monitor_on = 1'b1;
    wait_cycles(20);

    case (test_name)
      "workload":     run_workload();
      "orders":       run_orders();
      "adversarial":  run_adversarial();
      "sizes":        run_sizes();
      "backpressure": run_backpressure();
      "idle":         run_idle();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "reset_min":    run_reset_min();
      "windows":      run_windows();
      "registers":    run_registers();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(300);
    finish_run();
  end

endmodule
