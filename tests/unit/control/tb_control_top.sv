// ---------------------------------------------------------------------------
// tb_control_top.sv  Register port, resets, tile flow and spacing at the top
// ---------------------------------------------------------------------------

module tb_control_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS      = 0.7407;
  localparam real CFG_NS      = 10.0;
  localparam real RST_MIN_NS  = 8.0 * CLK_NS + 4.0 * CFG_NS;
  localparam real CFG_MIN_NS  = 2.0 * CFG_NS;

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

  dmrs_jce dut (.*);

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

  // cfg_ack never rises while the core reset is running
  always @(posedge cfg_clk)
    if (checking && cfg_ack && !$past(cfg_ack) && dut.core_reset[8])
      fail("cfg_ack rose during the core reset");

  // -------------------------------------------------------------------------
  // Input stream
  // -------------------------------------------------------------------------

  function automatic logic [127:0] beat_data(int antenna, int slot, int symbol, int group);
    logic [127:0] data;
    for (int i = 0; i < 4; i++) begin
      data[32*i +: 16]      = 16'(1000 + 40 * antenna + 300 * i - 50 * group);
      data[32*i + 16 +: 16] = 16'(-700 + 90 * group + 20 * symbol - 60 * antenna);
    end
    return data;
  endfunction

  // order 0: time order; 1: antenna fastest; 2: antenna outermost
  task automatic send_tile(input int slots, input int order, input int beats_cut,
                           input logic bad_subcarrier);
    int beats [$];
    int total;
    for (int s = 0; s < slots; s++)
      for (int y = 0; y < 2; y++)
        for (int a = 0; a < 16; a++)
          for (int g = 0; g < 12; g++) begin
            case (order)
              1:       beats.push_back((((s * 2 + y) * 12 + g) * 16 + a));
              2:       beats.push_back((((a * 4 + s) * 2 + y) * 12 + g));
              default: beats.push_back((((s * 2 + y) * 16 + a) * 12 + g));
            endcase
          end
    total = beats.size() - beats_cut;
    for (int k = 0; k < total; k++) begin
      int code;
      int a;
      int s;
      int y;
      int g;
      logic ready;
      code = beats[k];
      case (order)
        1: begin a = code % 16; g = (code / 16) % 12; y = (code / 192) % 2; s = code / 384; end
        2: begin g = code % 12; y = (code / 12) % 2; s = (code / 24) % 4; a = code / 96; end
        default: begin g = code % 12; a = (code / 12) % 16; y = (code / 192) % 2; s = code / 384; end
      endcase
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beat_data(a, s, y, g);
      s_axis_tuser  = {4'(a), 2'(s), 1'(y), 6'(4 * g + ((bad_subcarrier && k == 5) ? 1 : 0))};
      s_axis_tlast  = k == total - 1;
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
  endtask

  // -------------------------------------------------------------------------
  // Output stream checks (one window per tile)
  // -------------------------------------------------------------------------

  int expected_slots [$];
  int expected_error [$];
  int beat_index = 0;
  int tiles_out = 0;
  int tile_end_cycles [$];

  function automatic logic [15:0] estimate_user(int index, logic error);
    int p;
    int k;
    int g;
    int a;
    p = index / 24;
    k = index % 24;
    if (k < 20) begin
      g = k / 2;
      a = p + 8 * (k % 2);
    end else begin
      a = (k < 22) ? p : p + 8;
      g = 10 + (k % 2);
    end
    return {error, 2'd0, 6'(4 * g), 4'(a), 2'd0, 1'b0};
  endfunction

  always @(posedge clk) begin
    if (checking && m_axis_tvalid && m_axis_tready) begin
      if (expected_slots.size() == 0) begin
        fail("output beat with no tile expected");
      end else begin
        logic [15:0] user;
        logic        last;
        int          slots;
        slots = expected_slots[0];
        if (beat_index < 192) begin
          user = estimate_user(beat_index, 1'(expected_error[0]));
          last = 1'b0;
        end else begin
          user = {1'(expected_error[0]), 2'(beat_index - 192), 6'd0, 4'd0, 2'd0, 1'b1};
          last = beat_index == 192 + slots - 1;
          if (m_axis_tdata[80] !== (beat_index == 192))
            fail($sformatf("window flag of slot %0d", beat_index - 192));
        end
        if (m_axis_tuser !== user || m_axis_tlast !== last)
          fail($sformatf("tile %0d beat %0d: tuser %04h tlast %0d, expected %04h %0d", tiles_out,
                         beat_index, m_axis_tuser, m_axis_tlast, user, last));
        beat_index++;
        if (beat_index == 192 + slots) begin
          beat_index = 0;
          tiles_out++;
          tile_end_cycles.push_back(cycle);
          void'(expected_slots.pop_front());
          void'(expected_error.pop_front());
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
  // Resets
  // -------------------------------------------------------------------------

  task automatic core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (200) @(posedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  initial begin : main
    logic [31:0] value;
    int          spacing;

    // Both resets at their minimum lengths from power-up
    #(RST_MIN_NS);
    rst_n = 1'b1;
    #(CFG_MIN_NS);
    cfg_rst_n = 1'b1;
    settle();
    checking = 1'b1;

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

    // Full tiles back to back, three arrival orders
    fork
      begin
        for (int t = 0; t < 5; t++) begin
          expected_slots.push_back(4);
          expected_error.push_back(0);
          send_tile(4, t % 3, 0, 1'b0);
        end
      end
      begin
        wait_tiles(5, 40000);
      end
    join
    spacing = (tile_end_cycles[4] - tile_end_cycles[1]) / 3;
    $display("control_top: full tile spacing %0d cycles", spacing);
    if (spacing > 3200)
      fail($sformatf("tile spacing %0d cycles, bound 3200", spacing));
    cfg_expect(8'h03, 32'd5);
    cfg_expect(8'h02, 32'h0);

    // One-slot tile, a short tile and a bad subcarrier
    expected_slots.push_back(1);
    expected_error.push_back(0);
    send_tile(1, 0, 0, 1'b0);
    expected_slots.push_back(2);
    expected_error.push_back(1);
    send_tile(2, 1, 3, 1'b0);
    wait_tiles(7, 20000);
    cfg_expect(8'h02, 32'h1);
    expected_slots.push_back(1);
    expected_error.push_back(1);
    send_tile(1, 0, 0, 1'b1);
    wait_tiles(8, 20000);
    cfg_expect(8'h02, 32'h3);
    cfg_write(8'h02, 32'h1);
    cfg_expect(8'h02, 32'h2);
    cfg_write(8'h02, 32'h2);
    cfg_expect(8'h02, 32'h0);

    // Backpressure
    fork
      begin
        expected_slots.push_back(4);
        expected_error.push_back(0);
        send_tile(4, 0, 0, 1'b0);
      end
      begin
        while (tiles_out < 9) begin
          @(negedge clk);
          m_axis_tready = $urandom_range(3) == 0;
        end
        m_axis_tready = 1'b1;
      end
    join
    cfg_expect(8'h03, 32'd9);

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
      // The reset reaches the port through its synchronizer and tree, five edges at most
      repeat (3) @(posedge cfg_clk);
      repeat (30) begin
        @(posedge cfg_clk);
        if (cfg_ack)
          fail("a read dropped by the configuration reset was acknowledged");
      end
    end
    if (dut.threshold !== 16'h0)
      fail("configuration reset changed the core");
    cfg_expect(8'h03, 32'd9);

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
    expected_slots.push_back(1);
    expected_error.push_back(0);
    cfg_write(8'h04, 32'h0);
    cfg_write(8'h0F, 32'h0);
    send_tile(1, 0, 0, 1'b0);
    wait_tiles(10, 20000);
    cfg_expect(8'h03, 32'd1);

    repeat (100) @(posedge clk);
    if (dut.gate_enable != '0)
      fail($sformatf("clock gates open when idle: %b", dut.gate_enable));

    $display("control_top: %0d tiles checked", tiles_out);
    if (errors == 0)
      $display("TEST PASS control_top");
    else
      $display("TEST FAIL control_top %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #400us;
    $display("TEST FAIL control_top watchdog");
    $finish;
  end

endmodule
