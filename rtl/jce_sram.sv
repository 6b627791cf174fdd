// ---------------------------------------------------------------------------
// jce_sram.sv  One antenna macro with its input registers
// ---------------------------------------------------------------------------

module jce_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         rd_hit,
  input  logic         wr_hit,
  input  logic [7:0]   rd_addr,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic [127:0] word,
  output logic         busy
);

  // Macro input registers
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] data_q;
  logic         read_q;
  logic         select_q;
  logic [127:0] rd_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q     <= 1'b0;
      we_q     <= 1'b0;
      read_q   <= 1'b0;
      select_q <= 1'b0;
    end else begin
      ce_q     <= rd_hit | wr_hit;
      we_q     <= wr_hit;
      read_q   <= rd_hit;
      select_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_hit)
      addr_q <= rd_addr;
    else if (wr_hit)
      addr_q <= wr_addr;
    if (wr_hit)
      data_q <= wr_data;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (data_q),
    .rd_out  (rd_out)
  );

  // Read word only under the registered select; rd_out is undefined after an idle cycle
  assign word = rd_out & {128{select_q}};
  assign busy = ce_q | select_q;

endmodule
