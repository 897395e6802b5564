// Lane monitor

module dbf_lane_monitor (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [5:0] write_position_gray,
  input  logic       started,
  input  logic       lane_reset,
  input  logic       frame_start,
  input  logic [5:0] frame_sample,
  input  logic [5:0] read_offset,
  output logic       lane_valid,
  output logic       lane_locked,
  output logic       align_error,
  output logic [5:0] write_position
);

  // A lane in traffic changes its write position every 17 to 19 core cycles. A lost
  // sample, or a cut-short one merged with the next, holds the position for at least
  // 24 cycles in one interval, which the limit of 22 unchanged cycles flags. At a lane
  // start the position first changes after 36 cycles, so the first interval after the
  // started flag has the limit of 54.
  localparam logic [5:0] STALL_LIMIT = 6'd22;
  localparam logic [5:0] START_STALL_LIMIT = 6'd54;
  localparam logic [5:0] LAST_SAMPLE = 6'd63;

  typedef enum logic [1:0] {
    WAIT_ZERO,
    WAIT_LAST,
    BLOCK_DONE
  } sequence_t;

  logic [5:0] gray_sync;
  logic       started_sync;
  logic [5:0] position_binary;
  logic       lane_started;
  logic [5:0] last_position;
  logic [5:0] unchanged_count;
  logic       lane_idle;
  logic       position_changed;
  logic       stalled;
  logic       first_change_seen;
  logic       settled;
  logic [5:0] distance;
  logic       window_error;
  logic       error;
  logic       locked_next;
  sequence_t  sequence_state;

  // Synchronize the write position and started flag
  dbf_synchronizer #(
    .WIDTH       (7),
    .RESET_VALUE (7'd0)
  ) u_position_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  ({started, write_position_gray}),
    .data_out ({started_sync, gray_sync})
  );

  // Decode the Gray position
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      position_binary[i] = ^(gray_sync >> i);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_position <= '0;
      lane_started <= 1'b0;
    end else begin
      write_position <= position_binary;
      lane_started <= started_sync;
    end
  end

  // Detect position changes and a stalled lane
  assign lane_idle = lane_reset || !lane_started;
  assign position_changed = write_position != last_position;
  // The stall ends in the cycle of a change, so that a change to 0 starts a fresh block
  assign stalled = !position_changed && (unchanged_count >= (settled ? STALL_LIMIT : START_STALL_LIMIT));

  // Hold the last position at 63 while the lane is idle, so that the first position after
  // a start counts as the start of a block.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_position <= LAST_SAMPLE;
      unchanged_count <= '0;
      first_change_seen <= 1'b0;
      settled <= 1'b0;
    end else begin
      last_position <= lane_idle ? LAST_SAMPLE : write_position;
      if (lane_idle || position_changed) begin
        unchanged_count <= '0;
      end else if (!stalled) begin
        unchanged_count <= unchanged_count + 6'd1;
      end
      // The first change after a start is the started flag itself; the one after it
      // ends the start interval.
      if (lane_idle) begin
        first_change_seen <= 1'b0;
        settled <= 1'b0;
      end else if (position_changed) begin
        first_change_seen <= 1'b1;
        settled <= first_change_seen;
      end
    end
  end

  // Check the read distance in cycle 2 of the slot
  assign distance = write_position - frame_sample + read_offset;
  assign window_error = frame_start && (distance < 6'd2 || distance > 6'd61);

  assign error = lane_idle || stalled || window_error;

  // Track a full fresh block
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_state <= WAIT_ZERO;
    end else if (error) begin
      sequence_state <= WAIT_ZERO;
    end else if (position_changed && write_position == '0 && sequence_state != BLOCK_DONE) begin
      sequence_state <= WAIT_LAST;
    end else if (position_changed && write_position == LAST_SAMPLE && sequence_state == WAIT_LAST) begin
      sequence_state <= BLOCK_DONE;
    end
  end

  // Lock at the slot start after a full block, release on any error
  assign locked_next = !error && (lane_locked || (frame_start && sequence_state == BLOCK_DONE));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_locked <= 1'b0;
      lane_valid <= 1'b0;
      align_error <= 1'b0;
    end else begin
      lane_locked <= locked_next;
      align_error <= error;
      if (frame_start) begin
        lane_valid <= locked_next;
      end
    end
  end

endmodule
