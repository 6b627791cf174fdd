// ---------------------------------------------------------------------------
// tb_tracker.sv  Tracker against the model's cases
// ---------------------------------------------------------------------------

module tb_tracker;

  localparam int LATENCY   = 92;
  localparam int GAINS     = 151;
  localparam int GAP       = 384;
  localparam int EARLY_GAP = 20;
  localparam int TIMEOUT   = 300;
  localparam int MAX_CASES = 16384;

  // -------------------------------------------------------------------------
  // Case layout, written by generate_cases.py
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [55:0]  pad;
    logic [15:0]  threshold;
    logic [31:0]  q_phase;
    logic [31:0]  q_step;
    logic [31:0]  noise;
    logic [31:0]  p_step;
    logic [3:0]   slots_m1;
    logic [119:0] corr_re;
    logic [119:0] corr_im;
    logic [159:0] power;
    logic [3:0]   window_mask;
    logic [127:0] phase;
    logic [127:0] step;
    logic [63:0]  rho;
    logic [47:0]  cosine;
    logic [47:0]  sine;
  } case_t;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic         clk;
  logic         rst;
  logic         tile_start;
  logic [15:0]  threshold;
  logic [31:0]  kalman_q_phase;
  logic [31:0]  kalman_q_step;
  logic [31:0]  kalman_r;
  logic [31:0]  kalman_p_step;
  logic [1:0]   slots_m1;
  logic         corr_done;
  logic [119:0] corr_re;
  logic [119:0] corr_im;
  logic [159:0] power;
  logic         track_done;
  logic [3:0]   window_start_mask;
  logic [127:0] slot_phase;
  logic [127:0] slot_step;
  logic [63:0]  slot_rho;
  logic [47:0]  slot_cos;
  logic [47:0]  slot_sin;
  logic         busy;

  jce_tracker dut (
    .clk               (clk),
    .rst               (rst),
    .tile_start        (tile_start),
    .threshold         (threshold),
    .kalman_q_phase    (kalman_q_phase),
    .kalman_q_step     (kalman_q_step),
    .kalman_r          (kalman_r),
    .kalman_p_step     (kalman_p_step),
    .slots_m1          (slots_m1),
    .corr_done         (corr_done),
    .corr_re           (corr_re),
    .corr_im           (corr_im),
    .power             (power),
    .track_done        (track_done),
    .window_start_mask (window_start_mask),
    .slot_phase        (slot_phase),
    .slot_step         (slot_step),
    .slot_rho          (slot_rho),
    .slot_cos          (slot_cos),
    .slot_sin          (slot_sin),
    .busy              (busy)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  logic [1023:0] memory [MAX_CASES + 1];
  int            failures;
  int            passes;

  task automatic compare(input int index, input string name, input logic [127:0] got,
                         input logic [127:0] expected);
    if (got !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("case %0d %s: got %h expected %h", index, name, got, expected);
      end
    end
  endtask

  task automatic scramble();
    threshold      = 16'($urandom);
    kalman_q_phase = $urandom;
    kalman_q_step  = $urandom;
    kalman_r       = $urandom;
    kalman_p_step  = $urandom;
  endtask

  task automatic run_case(input int index, input case_t stimulus);
    int cycles;
    int errors_before;
    int gap;
    int latency;

    // Every 64th case ends its correlation before the gains are ready
    errors_before = failures;
    gap           = index % 64 == 63 ? EARLY_GAP : GAP;
    latency       = gap >= GAINS ? LATENCY : LATENCY + GAINS - gap;

    // Tile start with the case's settings, then other values on the inputs
    @(negedge clk);
    threshold      = stimulus.threshold;
    kalman_q_phase = stimulus.q_phase;
    kalman_q_step  = stimulus.q_step;
    kalman_r       = stimulus.noise;
    kalman_p_step  = stimulus.p_step;
    tile_start     = 1'b1;
    @(negedge clk);
    tile_start = 1'b0;
    scramble();
    if (!busy) begin
      compare(index, "busy after start", 128'(busy), 128'(1));
    end

    // Correlation results
    repeat (gap - 1) @(negedge clk);
    corr_re   = stimulus.corr_re;
    corr_im   = stimulus.corr_im;
    power     = stimulus.power;
    slots_m1  = stimulus.slots_m1[1:0];
    corr_done = 1'b1;
    @(negedge clk);
    corr_done = 1'b0;
    cycles    = 1;
    while (!track_done && cycles < TIMEOUT) begin
      if (!busy) begin
        compare(index, "busy", 128'(busy), 128'(1));
      end
      @(negedge clk);
      cycles++;
    end

    // Results
    compare(index, "latency", 128'(cycles), 128'(latency));
    compare(index, "window_start_mask", 128'(window_start_mask), 128'(stimulus.window_mask));
    compare(index, "slot_phase", slot_phase, stimulus.phase);
    compare(index, "slot_step", slot_step, stimulus.step);
    compare(index, "slot_rho", 128'(slot_rho), 128'(stimulus.rho));
    compare(index, "slot_cos", 128'(slot_cos), 128'(stimulus.cosine));
    compare(index, "slot_sin", 128'(slot_sin), 128'(stimulus.sine));

    @(negedge clk);
    compare(index, "track_done pulse", 128'(track_done), 128'(0));
    compare(index, "busy after done", 128'(busy), 128'(0));
    corr_re  = 120'({4{$urandom}});
    corr_im  = 120'({4{$urandom}});
    power    = {5{$urandom}};
    slots_m1 = 2'($urandom);

    if (failures == errors_before) begin
      passes++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    string path;
    int    count;

    failures   = 0;
    passes     = 0;
    rst        = 1'b1;
    tile_start = 1'b0;
    corr_done  = 1'b0;
    corr_re    = '0;
    corr_im    = '0;
    power      = '0;
    slots_m1   = 2'd0;
    scramble();

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases=FILE given");
    end
    $readmemh(path, memory);
    count = int'(memory[0][31:0]);
    if (count < 1 || count > MAX_CASES) begin
      $fatal(1, "case file %s holds no usable count", path);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      run_case(index, case_t'(memory[index + 1]));
    end

    $display("tracker: %0d cases, latency %0d cycles", count, LATENCY);
    $display("%0d passed, %0d failed", passes, count - passes);
    if (failures != 0) begin
      $fatal(1, "tracker: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
