// ---------------------------------------------------------------------------
// tb_combiner.sv  Combiner against model vectors
// ---------------------------------------------------------------------------

module tb_combiner #(
  parameter int LANES = 2
);

  localparam int MAX_CYCLES  = 1 << 16;
  localparam int MAX_RESULTS = 1 << 14;
  localparam int STIM_BITS   = 248;
  localparam int RESULT_BITS = 140;

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [STIM_BITS-1:0]   stimulus [MAX_CYCLES];
  logic [RESULT_BITS-1:0] expected [MAX_RESULTS];
  logic [31:0]            counts   [2];

  initial begin
    $readmemh("combiner_stimulus.hex", stimulus);
    $readmemh("combiner_expected.hex", expected);
    $readmemh("combiner_counts.hex", counts);
  end

  // -------------------------------------------------------------------------
  // Unit
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst;
  logic         word_valid;
  logic         word_pass;
  logic [1:0]   word_slot;
  logic         word_pair_sel;
  logic [3:0]   word_antenna;
  logic [3:0]   word_group;
  logic [1:0]   word_window;
  logic [2:0]   word_window_len;
  logic         word_first;
  logic         word_last;
  logic         word_tile_last;
  logic [127:0] rd_word;
  logic [47:0]  slot_cos;
  logic [47:0]  slot_sin;
  logic         out_valid;
  logic [127:0] out_data;
  logic [3:0]   out_antenna;
  logic [3:0]   out_group;
  logic [1:0]   out_window;
  logic         out_tile_last;
  logic         busy;

  jce_combiner #(
    .LANES (LANES)
  ) dut (.*);

  always #5 clk = ~clk;

  int reset_cycles = 0;

  assign rst = reset_cycles < 4;

  always @(posedge clk) begin
    if (rst) begin
      reset_cycles <= reset_cycles + 1;
    end
  end

  // -------------------------------------------------------------------------
  // Drive and check
  // -------------------------------------------------------------------------

  int cycle           = 0;
  int results         = 0;
  int errors          = 0;
  int last_word_cycle = -1;

  always_comb begin
    logic [STIM_BITS-1:0] line;
    line = (!rst && cycle < counts[0]) ? stimulus[cycle] : '0;
    rd_word         = line[127:0];
    slot_cos        = line[175:128];
    slot_sin        = line[223:176];
    word_valid      = line[224];
    word_pass       = line[225];
    word_slot       = line[227:226];
    word_pair_sel   = line[228];
    word_antenna    = line[232:229];
    word_group      = line[236:233];
    word_window     = line[238:237];
    word_window_len = line[241:239];
    word_first      = line[242];
    word_last       = line[243];
    word_tile_last  = line[244];
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (word_valid && word_pass && word_last && last_word_cycle < 0) begin
        last_word_cycle <= cycle;
      end
      if (out_valid) begin
        if (results >= counts[1]) begin
          $display("FAIL extra group at cycle %0d", cycle);
          errors <= errors + 1;
        end else if ({out_tile_last, out_window, out_group, out_antenna, out_data} !== expected[results][138:0]) begin
          $display("FAIL group %0d at cycle %0d", results, cycle);
          $display("  got      %h", {out_tile_last, out_window, out_group, out_antenna, out_data});
          $display("  expected %h", expected[results][138:0]);
          errors <= errors + 1;
        end
        if (results == 0) begin
          $display("latency word_last to out_valid %0d cycles", cycle - last_word_cycle);
        end
        results <= results + 1;
      end
      if (cycle >= counts[0] + 32 && busy) begin
        $display("FAIL busy after the last word");
        errors <= errors + 1;
      end
      cycle <= cycle + 1;
    end
  end

  initial begin
    wait (cycle == counts[0] + 40);
    @(posedge clk);
    if (results != counts[1]) begin
      $display("FAIL %0d results, %0d expected", results, counts[1]);
    end
    if (errors != 0 || results != counts[1]) begin
      $fatal(1, "combiner at %0d lanes: %0d mismatches", LANES, errors);
    end
    $display("combiner at %0d lanes: %0d groups bit-exact", LANES, results);
    $finish;
  end

endmodule
