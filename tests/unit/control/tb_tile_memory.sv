// ---------------------------------------------------------------------------
// tb_tile_memory.sv  Latency, conflicts and read select of the tile memory
// ---------------------------------------------------------------------------

module tb_tile_memory;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEM_LATENCY = 11;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rd_valid = 1'b0;
  logic [3:0]   rd_antenna = '0;
  logic [7:0]   rd_addr = '0;
  logic         wr_valid = 1'b0;
  logic [3:0]   wr_antenna = '0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         wr_ready;
  logic [127:0] rd_word;
  logic         busy;

  int errors = 0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  jce_tile_memory dut (.*);

  // Reference contents
  logic [127:0] contents [16][256];

  function automatic logic [127:0] pattern(int antenna, int addr, int salt);
    return {32'(antenna * 1000 + addr), 32'(salt), 32'(~antenna), 32'(addr * 77 + salt)};
  endfunction

  // Reads in flight
  int           expect_cycle [$];
  logic [127:0] expect_word  [$];
  int           checked = 0;

  always @(posedge clk) begin
    if (expect_cycle.size() != 0 && expect_cycle[0] == cycle) begin
      if (rd_word !== expect_word[0]) begin
        $display("FAIL cycle %0d: rd_word %h, expected %h", cycle, rd_word, expect_word[0]);
        errors++;
      end
      void'(expect_cycle.pop_front());
      void'(expect_word.pop_front());
      checked++;
    end
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Drive one cycle of requests; returns whether the write was taken
  task automatic drive(input logic read, input int read_antenna, input int read_addr,
                       input logic write, input int write_antenna, input int write_addr,
                       input logic [127:0] data, output logic taken);
    rd_valid   = read;
    rd_antenna = 4'(read_antenna);
    rd_addr    = 8'(read_addr);
    wr_valid   = write;
    wr_antenna = 4'(write_antenna);
    wr_addr    = 8'(write_addr);
    wr_data    = data;
    #0.2;
    taken = write & wr_ready;
    if (read) begin
      // rd_valid is seen at the edge ending this cycle; the word is there MEM_LATENCY later
      expect_cycle.push_back(cycle + MEM_LATENCY);
      expect_word.push_back(contents[read_antenna][read_addr]);
    end
    if (taken)
      contents[write_antenna][write_addr] = data;
    step();
    rd_valid = 1'b0;
    wr_valid = 1'b0;
  endtask

  initial begin : main
    logic taken;
    int   waits;

    repeat (4) step();
    rst = 1'b0;
    step();

    // Fill: every antenna, a spread of addresses
    for (int a = 0; a < 16; a++)
      for (int w = 0; w < 8; w++) begin
        drive(1'b0, 0, 0, 1'b1, a, w * 37 % 256, pattern(a, w * 37 % 256, 1), taken);
        if (!taken) begin
          $display("FAIL write refused without a read");
          errors++;
        end
      end

    // Every macro, back to back, alternating sides
    for (int w = 0; w < 8; w++)
      for (int a = 0; a < 16; a++)
        drive(1'b1, (a % 2) ? 15 - a / 2 : a / 2, w * 37 % 256, 1'b0, 0, 0, '0, taken);

    // A read after idle cycles, where rd_out is undefined
    repeat (20) step();
    drive(1'b1, 5, 37, 1'b0, 0, 0, '0, taken);
    repeat (3) step();
    drive(1'b1, 12, 74, 1'b0, 0, 0, '0, taken);

    // Conflict: the read wins and the write waits one cycle
    drive(1'b1, 3, 0, 1'b1, 3, 0, pattern(3, 0, 2), taken);
    if (taken) begin
      $display("FAIL write taken against a read of the same macro");
      errors++;
    end
    waits = 1;
    drive(1'b1, 11, 0, 1'b1, 3, 0, pattern(3, 0, 2), taken);
    if (!taken) begin
      $display("FAIL write waited %0d cycles", waits + 1);
      errors++;
    end

    // Read of the word just written, through the same bus
    drive(1'b1, 3, 0, 1'b0, 0, 0, '0, taken);

    // Read and write of different macros in one cycle, then read back
    for (int a = 0; a < 16; a++) begin
      drive(1'b1, a, 111, 1'b1, 15 - a, 200, pattern(15 - a, 200, 3), taken);
      if (a != 15 - a && !taken) begin
        $display("FAIL write to macro %0d refused beside a read of %0d", 15 - a, a);
        errors++;
      end
    end
    for (int a = 0; a < 16; a++)
      drive(1'b1, a, 200, 1'b0, 0, 0, '0, taken);

    repeat (MEM_LATENCY + 4) step();
    if (busy) begin
      $display("FAIL busy after the pipeline drained");
      errors++;
    end
    if (expect_cycle.size() != 0) begin
      $display("FAIL %0d reads never checked", expect_cycle.size());
      errors++;
    end

    $display("tile_memory: %0d reads checked", checked);
    if (errors == 0)
      $display("TEST PASS tile_memory");
    else
      $display("TEST FAIL tile_memory %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #100us;
    $display("TEST FAIL tile_memory watchdog");
    $finish;
  end

endmodule
