// ---------------------------------------------------------------------------
// tb_correlator.sv  Correlator against model vectors
// ---------------------------------------------------------------------------

module tb_correlator #(
  parameter int LANES = 2
);

  localparam int MAX_CYCLES  = 1 << 16;
  localparam int MAX_RESULTS = 256;
  localparam int STIM_BITS   = 136;
  localparam int RESULT_BITS = 400;

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [STIM_BITS-1:0]   stimulus [MAX_CYCLES];
  logic [RESULT_BITS-1:0] expected [MAX_RESULTS];
  logic [31:0]            counts   [2];

  initial begin
    $readmemh("correlator_stimulus.hex", stimulus);
    $readmemh("correlator_expected.hex", expected);
    $readmemh("correlator_counts.hex", counts);
  end

  // -------------------------------------------------------------------------
  // Unit
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst;
  logic         word_valid;
  logic         word_pass;
  logic [1:0]   word_slot;
  logic         word_corr_first;
  logic         word_corr_last;
  logic [127:0] rd_word;
  logic         corr_done;
  logic [119:0] corr_re;
  logic [119:0] corr_im;
  logic [159:0] power;
  logic         busy;

  jce_correlator #(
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
  int last_word_cycle = 0;

  always_comb begin
    logic [STIM_BITS-1:0] line;
    line = (!rst && cycle < counts[0]) ? stimulus[cycle] : '0;
    rd_word         = line[127:0];
    word_valid      = line[128];
    word_pass       = line[129];
    word_slot       = line[131:130];
    word_corr_first = line[133];
    word_corr_last  = line[134];
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (word_valid && !word_pass && word_corr_last) begin
        last_word_cycle <= cycle;
      end
      if (corr_done) begin
        if (results >= counts[1]) begin
          $display("FAIL extra corr_done at cycle %0d", cycle);
          errors <= errors + 1;
        end else if ({power, corr_im, corr_re} !== expected[results]) begin
          $display("FAIL tile %0d at cycle %0d", results, cycle);
          $display("  got      %h", {power, corr_im, corr_re});
          $display("  expected %h", expected[results]);
          errors <= errors + 1;
        end
        if (results == 0) begin
          $display("latency word_corr_last to corr_done %0d cycles", cycle - last_word_cycle);
        end
        results <= results + 1;
      end
      if (cycle >= counts[0] + 32) begin
        if (busy) begin
          $display("FAIL busy after the last word");
          errors <= errors + 1;
        end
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
      $fatal(1, "correlator at %0d lanes: %0d mismatches", LANES, errors);
    end
    $display("correlator at %0d lanes: %0d tiles bit-exact", LANES, results);
    $finish;
  end

endmodule
