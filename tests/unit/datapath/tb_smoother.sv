// ---------------------------------------------------------------------------
// tb_smoother.sv  Smoother against model vectors
// ---------------------------------------------------------------------------

module tb_smoother;

  localparam int MAX_CYCLES  = 1 << 16;
  localparam int MAX_RESULTS = 1 << 14;
  localparam int STIM_BITS   = 172;
  localparam int RESULT_BITS = 140;

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [STIM_BITS-1:0]   stimulus [MAX_CYCLES];
  logic [RESULT_BITS-1:0] expected [MAX_RESULTS];
  logic [31:0]            counts   [2];

  initial begin
    $readmemh("smoother_stimulus.hex", stimulus);
    $readmemh("smoother_expected.hex", expected);
    $readmemh("smoother_counts.hex", counts);
  end

  // -------------------------------------------------------------------------
  // Unit
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst;
  logic         tile_start;
  logic [9:0]   coef_c0;
  logic [9:0]   coef_c1;
  logic [9:0]   coef_c2;
  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_antenna;
  logic [3:0]   in_group;
  logic [1:0]   in_window;
  logic         in_tile_last;
  logic         out_valid;
  logic [127:0] out_data;
  logic [3:0]   out_antenna;
  logic [3:0]   out_group;
  logic [1:0]   out_window;
  logic         out_tile_last;
  logic         busy;

  jce_smoother dut (.*);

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

  int cycle            = 0;
  int results          = 0;
  int errors           = 0;
  int first_band_cycle = -1;

  always_comb begin
    logic [STIM_BITS-1:0] line;
    line = (!rst && cycle < counts[0]) ? stimulus[cycle] : '0;
    in_data      = line[127:0];
    in_antenna   = line[131:128];
    in_group     = line[135:132];
    in_window    = line[137:136];
    in_tile_last = line[138];
    in_valid     = line[139];
    tile_start   = line[140];
    coef_c0      = line[150:141];
    coef_c1      = line[160:151];
    coef_c2      = line[170:161];
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_group == 4'd1 && first_band_cycle < 0) begin
        first_band_cycle <= cycle;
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
          $display("latency group to out_valid %0d cycles", cycle - first_band_cycle);
        end
        results <= results + 1;
      end
      if (cycle >= counts[0] + 32 && busy) begin
        $display("FAIL busy after the last group");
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
      $fatal(1, "smoother: %0d mismatches", errors);
    end
    $display("smoother: %0d groups bit-exact", results);
    $finish;
  end

endmodule
