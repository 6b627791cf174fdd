// ---------------------------------------------------------------------------
// dmrs_jce_port_timing_tb.sv  Reset, handshake and error timing at the ports
// ---------------------------------------------------------------------------

module dmrs_jce_port_timing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real CFG_PERIOD_NS  = 10.0;
  localparam real CFG_PHASE_NS   = 3.3;
  localparam real TIME_LIMIT_NS  = 2.0e7;
  localparam int  WAIT_LIMIT     = 200;

  localparam int  RELEASE_PHASES      = 40;
  localparam real RELEASE_STEP_NS     = 0.257;
  localparam int  LATENCY_PHASES      = 40;
  localparam real LATENCY_STEP_NS     = 0.2437;
  localparam int  RETURN_TRIALS       = 20;
  localparam real PULSE_STEP_NS       = 0.5;
  localparam int  PULSE_LENGTHS       = 100;
  localparam int  PULSE_PHASES        = 40;
  localparam real PULSE_PHASE_STEP_NS = 0.25;
  localparam int  REPEAT_TRIALS       = 120;
  localparam real REPEAT_STEP_NS      = 0.25;
  localparam real REPEAT_PULSE_NS     = 20.0;
  localparam int  ERROR_TRIALS        = 160;
  localparam real ERROR_STEP_NS       = 0.25;

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_ERROR      = 8'h02;
  localparam logic [7:0]  ADDR_THRESHOLD  = 8'h04;
  localparam logic [31:0] ID_VALUE        = 32'h4A434501;
  localparam logic [31:0] THRESHOLD_RESET = 32'h00002000;

  // Figures that the interface specification states
  localparam int  READY_RISE_EDGE  = 6;
  localparam int  HELD_ACK_FIRST   = 8;
  localparam int  HELD_ACK_LAST    = 9;
  localparam int  IDLE_ACK_EDGE    = 5;
  localparam int  ACK_FALL_EDGE    = 1;
  localparam real NEVER_RESETS_NS  = 22.0;
  localparam real ALWAYS_RESETS_NS = 33.0;
  localparam int  REPEATED_WRITES  = 69;
  localparam real REPEAT_ALL_NS    = 16.75;
  localparam real REPEAT_NONE_NS   = 17.5;
  localparam int  ERROR_SET_EDGE   = 4;
  localparam int  LAST_BEAT_HOLD   = 3;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic    clk = 1'b0;
  logic    cfg_clk = 1'b0;
  realtime clk_origin = 0.0;
  realtime cfg_origin = 0.0;
  event    restart_clocks;

  // Every trial restarts both clocks while both resets are asserted, with clk
  // shifted against cfg_clk by the fractional part of the trial number times
  // the golden ratio, in clk periods. A trial's outcome then depends on its
  // own number and offsets only, and the shifts spread evenly over a period.
  initial begin : core_clock
    forever begin
      fork
        begin
          longint edges;
          edges = 0;
          clk = 1'b0;
          forever begin
            edges++;
            #(clk_origin + edges * CORE_PERIOD_NS / 2.0 - $realtime);
            clk = ~clk;
          end
        end
        @(restart_clocks);
      join_any
      disable fork;
    end
  end

  initial begin : configuration_clock
    forever begin
      fork
        begin
          longint edges;
          edges = 0;
          cfg_clk = 1'b0;
          #(cfg_origin + CFG_PHASE_NS - $realtime);
          forever begin
            cfg_clk = ~cfg_clk;
            edges++;
            #(cfg_origin + CFG_PHASE_NS + edges * CFG_PERIOD_NS / 2.0 - $realtime);
          end
        end
        @(restart_clocks);
      join_any
      disable fork;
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
  // Edge counts
  // -------------------------------------------------------------------------

  longint  clk_edges = 0;
  longint  cfg_edges = 0;
  realtime clk_edge_time = 0.0;
  realtime cfg_edge_time = 0.0;
  longint  take_edge = -1;
  int      accesses = 0;
  longint  access_edge = -1;
  int      core_resets = 0;
  logic    root_before = 1'b0;
  int      ack_rises = 0;

  // Internal signals are read here only, to count core resets at the reset
  // root and the register accesses that the core performs, with the clk
  // edge of each access. Everything else is seen at the ports.
  always @(posedge clk) begin : core_edges
    clk_edges++;
    clk_edge_time = $realtime;
    if (s_axis_tvalid && s_axis_tready)
      take_edge = clk_edges;
    if (dut.u_registers.access) begin
      accesses++;
      access_edge = clk_edges;
    end
    if (dut.u_reset.reset_root && !root_before)
      core_resets++;
    root_before = dut.u_reset.reset_root;
  end

  always @(posedge cfg_clk) begin : cfg_edge_count
    cfg_edges++;
    cfg_edge_time = $realtime;
  end

  always @(posedge cfg_ack)
    ack_rises++;

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------

  int failures = 0;

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  task automatic figure(input string name, input string stated, input string measured,
                        input bit agrees);
    $display("%s stated %s measured %s %s", pad(name, 52), pad(stated, 18), pad(measured, 36),
             agrees ? "ok" : "DIFFERS");
    if (!agrees)
      failures++;
  endtask

  task automatic stuck(input string what);
    $display("stuck: %s at %0.3f ns", what, $realtime);
    failures++;
  endtask

  // -------------------------------------------------------------------------
  // Port drivers
  // -------------------------------------------------------------------------

  task automatic after_clk();
    @(posedge clk);
    #0.01;
  endtask

  task automatic after_cfg();
    @(posedge cfg_clk);
    #0.01;
  endtask

  // Moves a swept event 20 ps at a time until it is clear of both clocks'
  // rising edges, where the order of events in one time step would decide
  task automatic clear_of_edges();
    while ($realtime - clk_edge_time < 0.01 || clk_edge_time + CORE_PERIOD_NS - $realtime < 0.01 ||
           $realtime - cfg_edge_time < 0.01 || cfg_edge_time + CFG_PERIOD_NS - $realtime < 0.01)
      #0.02;
  endtask

  task automatic wait_ack(input logic level);
    int edges;
    edges = 0;
    while (cfg_ack !== level) begin
      after_cfg();
      edges++;
      if (edges > WAIT_LIMIT) begin
        stuck($sformatf("cfg_ack never %b", level));
        return;
      end
    end
  endtask

  task automatic request(input logic write, input logic [7:0] address, input logic [31:0] data);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
  endtask

  // Takes the acknowledge, then returns the request 1 ns after the edge
  task automatic complete(output logic [31:0] value);
    wait_ack(1'b1);
    value = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(posedge cfg_clk);
    #1;
    request(write, address, data);
    complete(value);
  endtask

  task automatic reset_both(input int trial);
    real fraction;
    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    cfg_req       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    #1;
    fraction   = trial * 0.6180339887;
    cfg_origin = $realtime;
    clk_origin = $realtime + (fraction - $floor(fraction)) * CORE_PERIOD_NS;
    -> restart_clocks;
    #200;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    #200;
  endtask

  // Beats back to back, each offered from the edge after the one before was
  // taken; with last set each is a one-beat tile. Returns the taking edges.
  task automatic send_beats(input logic [12:0] users [$], input logic last,
                            output longint taken [$]);
    int waited;
    taken = {};
    @(posedge clk);
    #0.1;
    foreach (users[i]) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser  = users[i];
      s_axis_tlast  = last;
      waited = 0;
      do begin
        after_clk();
        waited++;
      end while (take_edge != clk_edges && waited < WAIT_LIMIT);
      if (waited >= WAIT_LIMIT)
        stuck("beat never taken");
      taken.push_back(take_edge);
      #0.09;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  function automatic string span(input int low, input int high);
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // -------------------------------------------------------------------------
  // Release of rst_n
  // -------------------------------------------------------------------------

  // A one-beat tile is offered from the release, and a read of ID is raised
  // 1 ns after the first cfg_clk edge that follows it
  task automatic release_first_cycle();
    longint clk_base;
    longint cfg_base;
    int ready_low = 1000, ready_high = 0;
    int take_low = 1000, take_high = 0;
    int ack_low = 1000, ack_high = 0;
    int bad_reads = 0;

    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      reset_both(phase);
      rst_n = 1'b0;
      #(100.0 + phase * RELEASE_STEP_NS);
      clear_of_edges();
      rst_n         = 1'b1;
      clk_base      = clk_edges;
      cfg_base      = cfg_edges;
      take_edge     = -1;
      s_axis_tvalid = 1'b1;
      s_axis_tuser  = '0;
      s_axis_tlast  = 1'b1;

      fork
        begin : stream
          int edges, ready, taken;
          edges = 0;
          do begin
            after_clk();
            edges++;
          end while (!s_axis_tready && edges < WAIT_LIMIT);
          ready = clk_edges - clk_base;
          after_clk();
          s_axis_tvalid = 1'b0;
          s_axis_tlast  = 1'b0;
          taken = take_edge - clk_base;
          ready_low  = ready < ready_low ? ready : ready_low;
          ready_high = ready > ready_high ? ready : ready_high;
          take_low   = taken < take_low ? taken : take_low;
          take_high  = taken > take_high ? taken : take_high;
        end
        begin : port
          logic [31:0] value;
          int acked;
          @(posedge cfg_clk);
          #1;
          request(1'b0, ADDR_ID, 32'd0);
          wait_ack(1'b1);
          acked = cfg_edges - cfg_base;
          value = cfg_rdata;
          #1;
          cfg_req = 1'b0;
          wait_ack(1'b0);
          if (value !== ID_VALUE)
            bad_reads++;
          ack_low  = acked < ack_low ? acked : ack_low;
          ack_high = acked > ack_high ? acked : ack_high;
        end
      join
    end

    figure("s_axis_tready rise, clk edge after rst_n rises", $sformatf("%0d", READY_RISE_EDGE),
           span(ready_low, ready_high),
           ready_low == READY_RISE_EDGE && ready_high == READY_RISE_EDGE);
    figure("beat offered at the release taken, clk edge", $sformatf("%0d", READY_RISE_EDGE + 1),
           span(take_low, take_high),
           take_low == READY_RISE_EDGE + 1 && take_high == READY_RISE_EDGE + 1);
    figure("cfg_ack, access raised in first cfg_clk cycle", span(HELD_ACK_FIRST, HELD_ACK_LAST),
           $sformatf("%s, %0d bad reads", span(ack_low, ack_high), bad_reads),
           ack_low == HELD_ACK_FIRST && ack_high == HELD_ACK_LAST && bad_reads == 0);
  endtask

  // An access raised 50 ns into the reset, alternately a read of ID and a
  // write of THRESHOLD that must be kept
  task automatic release_held();
    longint cfg_base;
    int ack_low = 1000, ack_high = 0;
    int early_acks = 0, wrong_counts = 0, bad_values = 0;
    int count_before;
    logic write;
    logic [31:0] value;
    logic [31:0] data;

    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      reset_both(phase);
      write = phase % 2;
      data  = 32'h0000_1357 + phase;
      count_before = accesses;
      rst_n = 1'b0;
      #50;
      request(write, write ? ADDR_THRESHOLD : ADDR_ID, data);
      #(50.0 + phase * RELEASE_STEP_NS);
      clear_of_edges();
      if (cfg_ack !== 1'b0)
        early_acks++;
      rst_n    = 1'b1;
      cfg_base = cfg_edges;
      wait_ack(1'b1);
      ack_low  = cfg_edges - cfg_base < ack_low ? cfg_edges - cfg_base : ack_low;
      ack_high = cfg_edges - cfg_base > ack_high ? cfg_edges - cfg_base : ack_high;
      value = cfg_rdata;
      #1;
      cfg_req = 1'b0;
      wait_ack(1'b0);
      if (accesses - count_before != 1)
        wrong_counts++;
      if (write)
        access(1'b0, ADDR_THRESHOLD, 32'd0, value);
      if (value !== (write ? data : ID_VALUE))
        bad_values++;
    end

    figure("cfg_ack, access held through the core reset", span(HELD_ACK_FIRST, HELD_ACK_LAST),
           span(ack_low, ack_high),
           ack_low == HELD_ACK_FIRST && ack_high == HELD_ACK_LAST);
    figure("held access performed once after the reset",
           $sformatf("%0d of %0d", RELEASE_PHASES, RELEASE_PHASES),
           $sformatf("%0d of %0d", RELEASE_PHASES - early_acks - wrong_counts - bad_values,
                     RELEASE_PHASES),
           early_acks == 0 && wrong_counts == 0 && bad_values == 0);
  endtask

  // -------------------------------------------------------------------------
  // Register port handshake
  // -------------------------------------------------------------------------

  task automatic idle_latency();
    longint cfg_base;
    int rise_low = 1000, rise_high = 0, fall_low = 1000, fall_high = 0;
    int bad_reads = 0;
    logic [31:0] value;

    for (int phase = 0; phase < LATENCY_PHASES; phase++) begin
      reset_both(phase);
      @(posedge cfg_clk);
      #(0.05 + phase * LATENCY_STEP_NS);
      clear_of_edges();
      cfg_base = cfg_edges;
      request(1'b0, ADDR_ID, 32'd0);
      wait_ack(1'b1);
      rise_low  = cfg_edges - cfg_base < rise_low ? cfg_edges - cfg_base : rise_low;
      rise_high = cfg_edges - cfg_base > rise_high ? cfg_edges - cfg_base : rise_high;
      if (cfg_rdata !== ID_VALUE)
        bad_reads++;
      #(1 + phase % 9);
      cfg_req  = 1'b0;
      cfg_base = cfg_edges;
      wait_ack(1'b0);
      fall_low  = cfg_edges - cfg_base < fall_low ? cfg_edges - cfg_base : fall_low;
      fall_high = cfg_edges - cfg_base > fall_high ? cfg_edges - cfg_base : fall_high;
    end

    figure("cfg_ack rise, idle port, cfg_clk edge", $sformatf("%0d", IDLE_ACK_EDGE),
           $sformatf("%s, %0d bad reads", span(rise_low, rise_high), bad_reads),
           rise_low == IDLE_ACK_EDGE && rise_high == IDLE_ACK_EDGE && bad_reads == 0);
    figure("cfg_ack fall after cfg_req falls, cfg_clk edge", $sformatf("%0d", ACK_FALL_EDGE),
           span(fall_low, fall_high),
           fall_low == ACK_FALL_EDGE && fall_high == ACK_FALL_EDGE);
  endtask

  // The request returns 30 ns to 68 ns after rst_n falls; the core reset has
  // started by then in all but the shortest
  task automatic return_in_reset();
    longint cfg_base;
    int fall_low = 1000, fall_high = 0, in_reset = 0;
    int resets_before;
    logic [31:0] value;

    for (int trial = 0; trial < RETURN_TRIALS; trial++) begin
      reset_both(trial);
      @(posedge cfg_clk);
      #1;
      request(1'b0, ADDR_ID, 32'd0);
      wait_ack(1'b1);
      resets_before = core_resets;
      rst_n = 1'b0;
      #(30.0 + trial * 2.0);
      if (core_resets > resets_before) begin
        in_reset++;
        cfg_req  = 1'b0;
        cfg_base = cfg_edges;
        wait_ack(1'b0);
        fall_low  = cfg_edges - cfg_base < fall_low ? cfg_edges - cfg_base : fall_low;
        fall_high = cfg_edges - cfg_base > fall_high ? cfg_edges - cfg_base : fall_high;
      end else begin
        cfg_req = 1'b0;
        wait_ack(1'b0);
      end
      #100;
      rst_n = 1'b1;
      #200;
    end

    figure("cfg_ack fall during a core reset, cfg_clk edge", $sformatf("%0d", ACK_FALL_EDGE),
           $sformatf("%s in %0d of %0d", span(fall_low, fall_high), in_reset, RETURN_TRIALS),
           in_reset > 0 && fall_low == ACK_FALL_EDGE && fall_high == ACK_FALL_EDGE);
  endtask

  // cfg_req low for 3 ns between two edges, then raised for a write of
  // THRESHOLD that must not happen
  task automatic unsampled_low();
    int count_before, held, fall;
    longint cfg_base;
    logic [31:0] value;

    reset_both(0);
    @(posedge cfg_clk);
    #1;
    request(1'b0, ADDR_ID, 32'd0);
    wait_ack(1'b1);
    #2;
    count_before = accesses;
    cfg_req = 1'b0;
    #3;
    request(1'b1, ADDR_THRESHOLD, 32'h0000_1234);
    held = 0;
    repeat (20) begin
      after_cfg();
      if (cfg_ack === 1'b1)
        held++;
    end
    #1;
    cfg_req  = 1'b0;
    cfg_base = cfg_edges;
    wait_ack(1'b0);
    fall = cfg_edges - cfg_base;
    access(1'b0, ADDR_THRESHOLD, 32'd0, value);

    figure("unsampled cfg_req low: ack held, accesses, THRESHOLD", "20, 0, 00002000",
           $sformatf("%0d, %0d, %h", held, accesses - count_before - 1, value),
           held == 20 && accesses - count_before == 1 && value === THRESHOLD_RESET
           && fall == ACK_FALL_EDGE);
  endtask

  // -------------------------------------------------------------------------
  // Short rst_n pulses
  // -------------------------------------------------------------------------

  // THRESHOLD is written before each pulse and read after it: the reset
  // value with a core reset and the written one without, else part of the
  // core was reset
  task automatic short_pulses();
    int hits [PULSE_LENGTHS + 1];
    int partial = 0, mixed = 0;
    int resets_before;
    int never_step, always_step;
    real never_ns, always_ns;
    logic [31:0] value;

    for (int step = 1; step <= PULSE_LENGTHS; step++) begin
      hits[step] = 0;
      for (int phase = 0; phase < PULSE_PHASES; phase++) begin
        reset_both(phase);
        access(1'b1, ADDR_THRESHOLD, 32'h0000_1234, value);
        resets_before = core_resets;
        #(phase * PULSE_PHASE_STEP_NS);
        rst_n = 1'b0;
        #(step * PULSE_STEP_NS);
        rst_n = 1'b1;
        #300;
        access(1'b0, ADDR_THRESHOLD, 32'd0, value);
        if (core_resets > resets_before) begin
          hits[step]++;
          if (value !== THRESHOLD_RESET)
            partial++;
        end else if (value !== 32'h0000_1234) begin
          partial++;
        end
      end
    end

    never_step = 0;
    while (never_step < PULSE_LENGTHS && hits[never_step + 1] == 0)
      never_step++;
    always_step = PULSE_LENGTHS + 1;
    while (always_step > 1 && hits[always_step - 1] == PULSE_PHASES)
      always_step--;
    for (int step = never_step + 1; step < always_step; step++)
      if (hits[step] > 0 && hits[step] < PULSE_PHASES)
        mixed++;
    never_ns  = never_step * PULSE_STEP_NS;
    always_ns = always_step * PULSE_STEP_NS;

    figure("longest rst_n pulse that never resets, ns", $sformatf("%0.1f", NEVER_RESETS_NS),
           $sformatf("%0.1f", never_ns), never_ns == NEVER_RESETS_NS);
    figure("shortest rst_n pulse that always resets, ns", $sformatf("%0.1f", ALWAYS_RESETS_NS),
           $sformatf("%0.1f", always_ns), always_ns == ALWAYS_RESETS_NS);
    figure("lengths between that reset at some phases only", "all",
           $sformatf("%0d of %0d", mixed, always_step - never_step - 1),
           mixed == always_step - never_step - 1);
    figure("pulses that reset part of the core", "0",
           $sformatf("%0d of %0d", partial, PULSE_LENGTHS * PULSE_PHASES), partial == 0);
  endtask

  // A 20 ns pulse starts 0 to 29.75 ns after cfg_req rises for a write of
  // THRESHOLD, while the write is in flight
  task automatic repeated_write();
    int resets_before, count_before, rises_before;
    int reset_trials = 0, twice = 0, other = 0, bad_acks = 0, bad_values = 0;
    int last_twice = -1, first_once = REPEAT_TRIALS;
    logic [31:0] value;

    for (int trial = 0; trial < REPEAT_TRIALS; trial++) begin
      reset_both(trial);
      resets_before = core_resets;
      count_before  = accesses;
      rises_before  = ack_rises;
      @(posedge cfg_clk);
      #1;
      fork
        begin
          request(1'b1, ADDR_THRESHOLD, 32'h0000_4321);
          complete(value);
        end
        begin
          #(trial * REPEAT_STEP_NS);
          rst_n = 1'b0;
          #(REPEAT_PULSE_NS);
          rst_n = 1'b1;
        end
      join
      #200;
      if (ack_rises - rises_before != 1)
        bad_acks++;
      if (core_resets > resets_before) begin
        reset_trials++;
      end else begin
        case (accesses - count_before)
          1: begin
            if (trial < first_once)
              first_once = trial;
          end
          2: begin
            twice++;
            last_twice = trial;
          end
          default: other++;
        endcase
        access(1'b0, ADDR_THRESHOLD, 32'd0, value);
        if (value !== 32'h0000_4321)
          bad_values++;
      end
    end

    figure("20 ns pulse in a write: performed twice",
           $sformatf("%0d of %0d", REPEATED_WRITES, REPEAT_TRIALS),
           $sformatf("%0d of %0d", twice, REPEAT_TRIALS),
           reset_trials == 0 && other == 0 && twice == REPEATED_WRITES);
    figure("pulse start after cfg_req: twice up to, once from",
           $sformatf("%0.2f, %0.2f ns", REPEAT_ALL_NS, REPEAT_NONE_NS),
           $sformatf("%0.2f, %0.2f ns", (first_once - 1) * REPEAT_STEP_NS,
                     (last_twice + 1) * REPEAT_STEP_NS),
           (first_once - 1) * REPEAT_STEP_NS == REPEAT_ALL_NS
           && (last_twice + 1) * REPEAT_STEP_NS == REPEAT_NONE_NS);
    figure("20 ns pulse in a write: core resets, ack rises", "0, one each",
           $sformatf("%0d, %0d wrong, %0d bad", reset_trials, bad_acks, bad_values),
           reset_trials == 0 && bad_acks == 0 && bad_values == 0);
  endtask

  // -------------------------------------------------------------------------
  // ERROR timing
  // -------------------------------------------------------------------------

  // A read or a clear of ERROR is raised 1 ns after a cfg_clk edge, and the
  // tiles are offered 0.25 ns later for each trial. The offset is the clk edge that
  // performs the access, counted from the edge that takes the last beat.
  task automatic error_trial(input logic [12:0] users [$], input logic clear, input int trial,
                             output int offset, output logic [1:0] bits);
    longint performed;
    longint taken [$];
    logic [31:0] value;

    reset_both(trial);
    @(posedge cfg_clk);
    #1;
    fork
      begin
        request(clear, ADDR_ERROR, 32'h3);
        complete(value);
        performed = access_edge;
      end
      begin
        #(trial * ERROR_STEP_NS);
        send_beats(users, 1'b1, taken);
      end
    join
    #100;
    if (clear)
      access(1'b0, ADDR_ERROR, 32'd0, value);
    offset = performed - taken[$];
    bits = value[1:0];
  endtask

  // A read at the set edge or before returns 0, after it 1
  task automatic error_set_sweep(input logic [12:0] users [$], input int bit_index,
                                 output int last_zero, output int first_one, output int split);
    int offset;
    logic [1:0] bits;

    last_zero = -1000;
    first_one = 1000;
    split = 0;
    for (int trial = 0; trial < ERROR_TRIALS; trial++) begin
      error_trial(users, 1'b0, trial, offset, bits);
      if (bits[0] != bits[1] && users.size() == 1)
        split++;
      if (bits[bit_index])
        first_one = offset < first_one ? offset : first_one;
      else
        last_zero = offset > last_zero ? offset : last_zero;
    end
  endtask

  task automatic error_timing();
    int last_zero, first_one, split, set_edge;
    int offset;
    logic [1:0] bits;
    int earlier = 0, earlier_kept = 0, same = 0, same_kept = 0, later = 0, later_cleared = 0;
    longint taken [$];
    logic [31:0] value_mid, value_end;

    // One-beat tile with a bad subcarrier, so both faults
    error_set_sweep('{13'd2}, 0, last_zero, first_one, split);
    set_edge = last_zero;
    figure("ERROR set, clk edge after the last beat is taken", $sformatf("%0d", ERROR_SET_EDGE),
           $sformatf("%0d (read 0 at +%0d, 1 at +%0d)", set_edge, last_zero, first_one),
           last_zero == ERROR_SET_EDGE && first_one == ERROR_SET_EDGE + 1);
    figure("ERROR bits of a tile read apart", "0",
           $sformatf("%0d of %0d", split, ERROR_TRIALS), split == 0);

    // Clear of both bits swept across the set
    for (int trial = 0; trial < ERROR_TRIALS; trial++) begin
      error_trial('{13'd2}, 1'b1, trial, offset, bits);
      if (offset < set_edge) begin
        earlier++;
        earlier_kept += bits == 2'b11;
      end else if (offset == set_edge) begin
        same++;
        same_kept += bits == 2'b11;
      end else begin
        later++;
        later_cleared += bits == 2'b00;
      end
    end
    figure("clear before, at, after the set edge: bits kept", "all, all, none",
           $sformatf("%0d/%0d, %0d/%0d, %0d/%0d", earlier_kept, earlier, same_kept, same,
                     later - later_cleared, later),
           earlier > 0 && same > 0 && later > 0 && earlier_kept == earlier
           && same_kept == same && later_cleared == later);

    // Faulty first beat, legal last beat: nothing until the last is written
    reset_both(0);
    send_beats('{13'd2}, 1'b0, taken);
    #50;
    access(1'b0, ADDR_ERROR, 32'd0, value_mid);
    send_beats('{13'd4}, 1'b1, taken);
    #50;
    access(1'b0, ADDR_ERROR, 32'd0, value_end);
    figure("ERROR after a faulty first beat, after the last", "0, 3",
           $sformatf("%0d, %0d", value_mid, value_end), value_mid == 0 && value_end == 3);
  endtask

  // -------------------------------------------------------------------------
  // One-beat tiles back to back
  // -------------------------------------------------------------------------

  task automatic back_to_back();
    longint taken [$];
    int low, last_zero, first_one, split;

    reset_both(0);
    send_beats('{13'd0, 13'd4, 13'd8}, 1'b1, taken);
    low = 0;
    while (!s_axis_tready && low < WAIT_LIMIT) begin
      after_clk();
      low++;
    end
    figure("one-beat tiles: s_axis_tready low after the third", $sformatf("%0d", LAST_BEAT_HOLD),
           $sformatf("%0d (taken at +0, +%0d, +%0d)", low, taken[1] - taken[0], taken[2] - taken[0]),
           low == LAST_BEAT_HOLD && taken[1] == taken[0] + 1 && taken[2] == taken[0] + 2);

    // The second tile alone has a bad subcarrier, so ERROR[1] marks its
    // last beat, which waits as above
    error_set_sweep('{13'd0, 13'd2}, 1, last_zero, first_one, split);
    figure("ERROR[1] of the second tile, clk edge after taken",
           $sformatf("%0d", ERROR_SET_EDGE + LAST_BEAT_HOLD),
           $sformatf("%0d (read 0 at +%0d, 1 at +%0d)", last_zero, last_zero, first_one),
           last_zero == ERROR_SET_EDGE + LAST_BEAT_HOLD && first_one == last_zero + 1);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin : time_limit
    #(TIME_LIMIT_NS);
    $error("no end by %0.0f ns", TIME_LIMIT_NS);
    $display("FAIL");
    $finish;
  end

  initial begin : run
    release_first_cycle();
    release_held();
    idle_latency();
    return_in_reset();
    unsampled_low();
    short_pulses();
    repeated_write();
    error_timing();
    back_to_back();

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $error("%0d figures differ from the interface specification", failures);
      $display("FAIL");
    end
    $finish;
  end

endmodule
