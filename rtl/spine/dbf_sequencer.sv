// Slot sequencer

module dbf_sequencer #(
  parameter int PSUM_CYCLE = 10
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [5:0] read_offset,
  input  logic [3:0] lane_locked,
  output logic [4:0] slot_cycle,
  output logic [7:0] write_pointer,
  output logic       frame_start,
  output logic [5:0] frame_sample,
  output logic [5:0] slice_read_offset,
  output logic [5:0] block_sample,
  output logic       lanes_unlocked,
  output logic [7:0] line_write_address
);

  localparam int SLOT_CYCLES = 18;

  // Count cycles and slots
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_cycle <= '0;
      write_pointer <= '0;
    end else if (slot_cycle == 5'(SLOT_CYCLES - 1)) begin
      slot_cycle <= '0;
      write_pointer <= write_pointer + 8'd1;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
    end
  end

  // Drive the slice ports for cycle 1
  // read_offset is taken once per slot so that the slices and the header
  // see the same value for the whole slot.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_start <= 1'b0;
      frame_sample <= '0;
      slice_read_offset <= '0;
    end else begin
      frame_start <= (slot_cycle == 5'd0);
      if (slot_cycle == 5'd0) begin
        frame_sample <= write_pointer[5:0];
        slice_read_offset <= read_offset;
      end
    end
  end

  // Form the block sample read in this slot
  assign block_sample = frame_sample - slice_read_offset;

  // Sample the lane locks in cycle 3
  // The slices decide in cycle 2 and show the result one cycle later, so the
  // header takes the decision that gated the slot's samples.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lanes_unlocked <= 1'b0;
    end else if (slot_cycle == 5'd3) begin
      lanes_unlocked <= !(&lane_locked);
    end
  end

  // Hold the slot number for the delay-line writes
  // Beam 0 of slot k reaches the spine in cycle PSUM_CYCLE of slot k, and
  // the last write of slot k comes 16 cycles later, so the value is taken
  // in that cycle and held for one slot.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_write_address <= '0;
    end else if (slot_cycle == 5'(PSUM_CYCLE)) begin
      line_write_address <= write_pointer;
    end
  end

endmodule
