// ---------------------------------------------------------------------------
// tb_sequencer.sv  Read order, tags, room rule and tile spacing
// ---------------------------------------------------------------------------

module tb_sequencer #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEM_LATENCY   = 11;
  localparam int GROUP_LATENCY = 24;
  localparam int TRACK_LATENCY = 96;
  localparam int READ_SPACING  = 4 / LANES;
  localparam int TILE_BOUND    = LANES == 2 ? 6272 : 3200;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       tile_valid = 1'b0;
  logic       tile_half = 1'b0;
  logic [1:0] tile_last_slot = '0;
  logic       tile_error = 1'b0;
  logic       tile_accept;
  logic       half_free;
  logic       half_free_index;
  logic       rd_valid;
  logic [3:0] rd_antenna;
  logic [7:0] rd_addr;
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
  logic       tile_held;
  logic       track_done = 1'b0;
  logic [3:0] window_start_mask = 4'd1;
  logic [5:0] fifo_free;
  logic       fifo_push;
  logic       info_pending;
  logic       busy;

  jce_sequencer #(.LANES(LANES), .MEM_LATENCY(MEM_LATENCY)) dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // -------------------------------------------------------------------------
  // Expected reads of one tile
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic       pass;
    logic [3:0] antenna;
    logic [7:0] addr;
    logic [1:0] window;
    logic [2:0] window_len;
    logic       first;
    logic       last;
    logic       corr_first;
    logic       corr_last;
    logic       tile_last;
  } read_t;

  read_t expected [$];

  task automatic plan_tile(input int half, input int slots, input logic [3:0] mask);
    int starts [$];
    int total;
    total = 0;
    for (int p = 0; p < 8; p++)
      for (int sym = 0; sym < 2; sym++)
        for (int g = 0; g < 12; g++)
          for (int s = 0; s < slots; s++)
            for (int sel = 0; sel < 2; sel++) begin
              read_t r;
              r = '0;
              r.antenna    = 4'(p + 8 * sel);
              r.addr       = {1'(half), 2'(s), 1'(sym), 4'(g)};
              r.corr_first = total == 0;
              r.corr_last  = total == 384 * slots - 1;
              expected.push_back(r);
              total++;
            end
    for (int s = 0; s < slots; s++)
      if (s == 0 || mask[s])
        starts.push_back(s);
    starts.push_back(slots);
    total = 0;
    for (int w = 0; w < starts.size() - 1; w++)
      for (int p = 0; p < 8; p++)
        for (int g = 0; g < 12; g++)
          for (int sym = 0; sym < 2; sym++)
            for (int s = starts[w]; s < starts[w+1]; s++)
              for (int sel = 0; sel < 2; sel++) begin
                read_t r;
                r = '0;
                r.pass       = 1'b1;
                r.antenna    = 4'(p + 8 * sel);
                r.addr       = {1'(half), 2'(s), 1'(sym), 4'(g)};
                r.window     = 2'(w);
                r.window_len = 3'(starts[w+1] - starts[w]);
                r.first      = sym == 0 && s == starts[w];
                r.last       = sym == 1 && s == starts[w+1] - 1;
                r.tile_last  = w == starts.size() - 2 && p == 7 && g == 11 && r.last && sel == 1;
                expected.push_back(r);
              end
  endtask

  // Reads and tags against the plan
  read_t issued [$];
  int    reads_checked = 0;
  int    tags_checked = 0;
  int    last_antenna = -1;
  int    last_read_cycle = -100;

  always @(posedge clk) begin
    if (!rst && rd_valid) begin
      read_t r;
      if (expected.size() == 0) begin
        fail("read with none expected");
      end else begin
        r = expected.pop_front();
        if (rd_antenna !== r.antenna || rd_addr !== r.addr)
          fail($sformatf("read %0d/%h, expected %0d/%h", rd_antenna, rd_addr, r.antenna, r.addr));
        if (int'(rd_antenna) == last_antenna)
          fail("macro read two cycles running");
        if (cycle - last_read_cycle < READ_SPACING)
          fail($sformatf("reads %0d cycles apart", cycle - last_read_cycle));
        issued.push_back(r);
        reads_checked++;
      end
      last_antenna = int'(rd_antenna);
      last_read_cycle = cycle;
    end else begin
      last_antenna = -1;
    end
  end

  // Word tags arrive MEM_LATENCY cycles after the read
  logic issue_history [$];

  always @(posedge clk) begin
    issue_history.push_back(!rst && rd_valid);
    if (issue_history.size() > MEM_LATENCY) begin
      logic due;
      due = issue_history.pop_front();
      if (due != word_valid)
        fail($sformatf("word_valid %0d, expected %0d", word_valid, due));
      if (due && word_valid) begin
        read_t r;
        r = issued.pop_front();
        if (word_pass !== r.pass || word_antenna !== r.antenna ||
            word_pair_sel !== r.antenna[3] || word_slot !== r.addr[6:5] ||
            word_group !== r.addr[3:0] || word_corr_first !== r.corr_first ||
            word_corr_last !== r.corr_last ||
            (r.pass && (word_window !== r.window || word_window_len !== r.window_len ||
                        word_first !== r.first || word_last !== r.last ||
                        word_tile_last !== r.tile_last)))
          fail($sformatf("tags of read %0d/%h wrong", r.antenna, r.addr));
        tags_checked++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tracker and output stand-ins
  // -------------------------------------------------------------------------

  int   ready_percent = 100;
  int   estimate_count = 0;
  int   info_count = 0;
  int   group_delay [$];
  int   tracker_due = -1;
  int   tile_groups = 0;
  int   groups_pushed = 0;
  int   info_due = 0;
  int   max_occupancy = 0;
  int   tile_slots_seen = 0;
  int   first_read_cycle [$];
  int   planned_groups [$];
  logic [3:0] planned_masks [$];
  int   half_free_seen [$];

  // Groups reach the FIFO a fixed time after their completing word
  always @(posedge clk) begin
    logic push;
    push = 1'b0;
    if (!rst && word_valid && word_pass && word_last)
      group_delay.push_back(cycle + GROUP_LATENCY);
    if (group_delay.size() != 0 && group_delay[0] == cycle) begin
      void'(group_delay.pop_front());
      push = 1'b1;
    end

    // Slot information follows the tile's last group
    if (info_due > 0) begin
      info_count++;
      info_due--;
      if (info_due == 0)
        info_pending <= 1'b0;
    end

    if (push) begin
      estimate_count++;
      groups_pushed++;
      if (groups_pushed == tile_groups)
        info_due = tile_slots_seen;
    end
    if (estimate_count + info_count > 0 && $urandom_range(99) < ready_percent) begin
      if (info_count > 0)
        info_count--;
      else
        estimate_count--;
    end

    if (estimate_count + info_count > 32)
      fail($sformatf("FIFO holds %0d beats", estimate_count + info_count));
    if (estimate_count + info_count > max_occupancy)
      max_occupancy = estimate_count + info_count;
    fifo_free <= 6'(32 - estimate_count - info_count);
    fifo_push <= push;

    if (comb_start) begin
      if (info_pending)
        fail("combining pass started while information beats pending");
      info_pending <= 1'b1;
      tile_slots_seen = int'(tile_slots_m1) + 1;
      tile_groups = planned_groups.pop_front();
      groups_pushed = 0;
    end

    // Tracker answers a while after the last correlation word
    track_done <= 1'b0;
    if (!rst && word_valid && word_corr_last)
      tracker_due = cycle + TRACK_LATENCY;
    if (cycle == tracker_due) begin
      track_done <= 1'b1;
      window_start_mask <= planned_masks.pop_front();
    end

    if (half_free)
      half_free_seen.push_back(int'(half_free_index));
  end

  // Start of each correlation pass
  always @(posedge clk)
    if (!rst && tile_start)
      first_read_cycle.push_back(cycle);

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Offer a tile and wait for its acceptance
  task automatic offer(input int half, input int slots, input logic [3:0] mask,
                       input int windows);
    plan_tile(half, slots, mask);
    planned_groups.push_back(192 * windows);
    planned_masks.push_back(mask);
    tile_valid = 1'b1;
    tile_half = 1'(half);
    tile_last_slot = 2'(slots - 1);
    do step(); while (!tile_accept);
    if (!tile_start)
      fail("tile_start missing at acceptance");
    tile_valid = 1'b0;
  endtask

  initial begin : main
    repeat (4) step();
    rst = 1'b0;
    info_pending = 1'b0;
    step();

    // Sustained full tiles, one window
    offer(0, 4, 4'b0001, 1);
    offer(1, 4, 4'b0001, 1);
    offer(0, 4, 4'b0001, 1);
    offer(1, 3, 4'b0101, 2);
    wait (expected.size() == 0);
    repeat (3) step();

    for (int k = 1; k < 3; k++)
      if (first_read_cycle[k] - first_read_cycle[k-1] > TILE_BOUND)
        fail($sformatf("tile spacing %0d cycles, bound %0d",
                       first_read_cycle[k] - first_read_cycle[k-1], TILE_BOUND));
    $display("sequencer: %0d lanes, full tile spacing %0d cycles, bound %0d", LANES,
             first_read_cycle[2] - first_read_cycle[1], TILE_BOUND);

    // One-slot windows under heavy backpressure
    ready_percent = 10;
    offer(0, 4, 4'b1111, 4);
    offer(1, 1, 4'b0001, 1);
    offer(0, 2, 4'b0010, 2);
    wait (expected.size() == 0);
    repeat (200) step();
    wait (!busy);
    repeat (MEM_LATENCY + GROUP_LATENCY + 40) step();

    if (half_free_seen.size() != 7)
      fail($sformatf("%0d halves freed, expected 7", half_free_seen.size()));
    foreach (half_free_seen[k])
      if (half_free_seen[k] != k % 2 && k < 4)
        fail("wrong half freed");
    if (busy)
      fail("busy after the last tile");

    $display("sequencer: %0d reads, %0d tags checked, FIFO peak %0d", reads_checked,
             tags_checked, max_occupancy);
    if (errors == 0)
      $display("TEST PASS sequencer");
    else
      $display("TEST FAIL sequencer %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #400us;
    $display("TEST FAIL sequencer watchdog");
    $finish;
  end

endmodule
