// ---------------------------------------------------------------------------
// jce_output.sv  Output FIFO, slot information beats, stream master
// ---------------------------------------------------------------------------

module jce_output (
  input  logic         clk,
  input  logic         rst,

  // Estimate groups from the smoother
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_antenna,
  input  logic [3:0]   in_group,
  input  logic [1:0]   in_window,
  input  logic         in_tile_last,

  // Tile and slot information
  input  logic         comb_start,
  input  logic [1:0]   tile_slots_m1,
  input  logic         tile_error,
  input  logic [127:0] slot_phase,
  input  logic [127:0] slot_step,
  input  logic [63:0]  slot_rho,
  input  logic [3:0]   window_start_mask,

  // Room and interlock for the sequencer
  output logic [5:0]   fifo_free,
  output logic         fifo_push,
  output logic         info_pending,

  // Output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  output logic         tile_done,
  output logic         busy
);

  localparam int DEPTH     = 32;
  localparam int BEAT_BITS = 145;

  // -------------------------------------------------------------------------
  // Slot information, loaded at the start of the combining pass
  // -------------------------------------------------------------------------

  logic [127:0] info_phase;
  logic [127:0] info_step;
  logic [63:0]  info_rho;
  logic [3:0]   info_mask;
  logic [1:0]   info_slots_m1;
  logic         info_error;
  logic         info_sending;
  logic [1:0]   info_slot;
  logic         info_write;
  logic         info_final;

  assign info_write = info_sending;
  assign info_final = info_sending && info_slot == info_slots_m1;

  always_ff @(posedge clk) begin
    if (comb_start) begin
      info_phase    <= slot_phase;
      info_step     <= slot_step;
      info_rho      <= slot_rho;
      info_mask     <= window_start_mask;
      info_slots_m1 <= tile_slots_m1;
      info_error    <= tile_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      info_pending <= 1'b0;
      info_sending <= 1'b0;
      info_slot    <= 2'd0;
    end else begin
      if (comb_start)
        info_pending <= 1'b1;
      else if (info_final)
        info_pending <= 1'b0;

      if (in_valid && in_tile_last) begin
        info_sending <= 1'b1;
        info_slot    <= 2'd0;
      end else if (info_final) begin
        info_sending <= 1'b0;
      end else if (info_sending) begin
        info_slot    <= info_slot + 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Beat assembly
  // -------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] estimate_beat;
  logic [BEAT_BITS-1:0] info_beat;
  logic [31:0]          beat_phase;
  logic [31:0]          beat_step;
  logic [15:0]          beat_rho;
  logic                 beat_opens;

  assign beat_phase = info_phase[32*info_slot +: 32];
  assign beat_step  = info_step[32*info_slot +: 32];
  assign beat_rho   = (info_slot == 2'd0) ? 16'd0 : info_rho[16*info_slot +: 16];
  assign beat_opens = (info_slot == 2'd0) | info_mask[info_slot];

  // {tlast, tuser, tdata}
  assign estimate_beat = {1'b0,
                          info_error, 2'd0, in_group, 2'd0, in_antenna, in_window, 1'b0,
                          in_data};
  assign info_beat     = {info_final,
                          info_error, info_slot, 6'd0, 4'd0, 2'd0, 1'b1,
                          47'd0, beat_opens, beat_rho, beat_step, beat_phase};

  // -------------------------------------------------------------------------
  // FIFO
  // -------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] store [DEPTH];
  logic [5:0]           write_pointer;
  logic [5:0]           read_pointer;
  logic                 fifo_write;
  logic                 fifo_read;
  logic                 fifo_empty;
  logic                 fifo_full;
  logic                 read_credit;

  assign fifo_write = in_valid | info_write;
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full  = write_pointer == {~read_pointer[5], read_pointer[4:0]};
  assign fifo_read  = !fifo_empty && (!m_axis_tvalid || m_axis_tready);

  // A read frees its entry in fifo_free one cycle late, so m_axis_tready
  // reaches only the read pointer and the stream registers. The room then
  // reads at most one entry low, which can delay a read but never overflows.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      read_credit   <= 1'b0;
      fifo_free     <= 6'(DEPTH);
      fifo_push     <= 1'b0;
    end else begin
      if (fifo_write)
        write_pointer <= write_pointer + 6'd1;
      if (fifo_read)
        read_pointer <= read_pointer + 6'd1;
      read_credit <= fifo_read;
      fifo_free   <= fifo_free - 6'(fifo_write) + 6'(read_credit);
      fifo_push   <= in_valid;
    end
  end

  always_ff @(posedge clk)
    if (fifo_write)
      store[write_pointer[4:0]] <= in_valid ? estimate_beat : info_beat;

  // The sequencer's room rule keeps every write within the FIFO
  assert property (@(posedge clk) disable iff (rst) fifo_write |-> !fifo_full);

  // -------------------------------------------------------------------------
  // Stream registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 16'd0;
      tile_done     <= 1'b0;
    end else begin
      if (fifo_read) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= store[read_pointer[4:0]][144];
        m_axis_tuser  <= store[read_pointer[4:0]][143:128];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      tile_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  always_ff @(posedge clk)
    if (fifo_read)
      m_axis_tdata <= store[read_pointer[4:0]][127:0];

  assign busy = in_valid | info_pending | info_sending | !fifo_empty | read_credit |
                m_axis_tvalid | fifo_push | tile_done;

endmodule
