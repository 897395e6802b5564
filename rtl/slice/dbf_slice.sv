// Beamformer element slice

module dbf_slice #(
  parameter int NUM_BEAMS = 8
) (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_frame,
  input  logic        frame_start,
  input  logic [5:0]  frame_sample,
  input  logic        bcast_valid,
  input  logic [2:0]  bcast_beam,
  input  logic [15:0] bcast_doppler,
  input  logic [15:0] bcast_steer_x,
  input  logic [15:0] bcast_steer_y,
  input  logic [1:0]  ctrl_slice_row,
  input  logic        ctrl_lane_reset,
  input  logic [5:0]  ctrl_read_offset,
  input  logic [7:0]  ctrl_beam_enable,
  output logic        psum_valid,
  output logic [19:0] psum_i,
  output logic [19:0] psum_q,
  output logic        stat_lane_locked,
  output logic        stat_align_error,
  output logic [5:0]  stat_write_position,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  output logic        scan_through
);

  localparam logic [7:0] BEAM_MASK = 8'((17'd1 << NUM_BEAMS) - 17'd1);

  logic core_rst_n;
  logic lane_clk;
  logic lane_reset_request_n;
  logic lane_rst_n;

  logic        frame_start_q;
  logic [5:0]  frame_sample_q;
  logic        bcast_valid_q;
  logic [2:0]  bcast_beam_q;
  logic [15:0] bcast_doppler_q;
  logic [15:0] bcast_steer_x_q;
  logic [15:0] bcast_steer_y_q;
  logic [1:0]  slice_row_q;
  logic        lane_reset_q;
  logic [5:0]  read_offset_q;
  logic [7:0]  beam_enable_q;
  logic [7:0]  slot_beam_enable;

  logic [7:0]  rise_data;
  logic        rise_frame;
  logic [7:0]  fall_data;
  logic        fall_frame;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [23:0] write_element;
  logic [5:0]  write_position_gray;
  logic        lane_started;

  logic             read_enable;
  logic [7:0]       read_address;
  logic [31:0]      read_data;
  logic             lane_valid;
  logic [1:0][11:0] operand_i;
  logic [1:0][11:0] operand_q;

  logic             operand_load;
  logic             operand_second;
  logic             weight_active;
  logic             weight_enabled;
  logic             weight_second;
  logic [1:0][17:0] cos_digits;
  logic [1:0][17:0] sin_digits;

  // Tie off the scan outputs, the flow stitches the chains
  assign scan_out = 2'b00;

  // Feed the spine's chain input through, held low outside test mode
  // A kit cell keeps the gate one cell, which the floorplan places at the lane pin.
  sg13g2_and2_1 u_scan_through_gate (
    .A (rx_data[2]),
    .B (test_mode),
    .X (scan_through)
  );

  // Synchronize the core reset
  dbf_reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // Register the core inputs at the port
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_start_q <= 1'b0;
      bcast_valid_q <= 1'b0;
      bcast_beam_q <= '0;
      slice_row_q <= '0;
      lane_reset_q <= 1'b1;
      read_offset_q <= '0;
      beam_enable_q <= '0;
    end else begin
      frame_start_q <= frame_start;
      bcast_valid_q <= bcast_valid;
      bcast_beam_q <= bcast_beam;
      slice_row_q <= ctrl_slice_row;
      lane_reset_q <= ctrl_lane_reset;
      read_offset_q <= ctrl_read_offset;
      beam_enable_q <= ctrl_beam_enable & BEAM_MASK;
    end
  end

  // Register the broadcast data without reset, since it is used only with its valid bit
  always_ff @(posedge core_clk) begin
    frame_sample_q <= frame_sample;
    bcast_doppler_q <= bcast_doppler;
    bcast_steer_x_q <= bcast_steer_x;
    bcast_steer_y_q <= bcast_steer_y;
  end

  // Sample the beam enables with the frame start
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_beam_enable <= '0;
    end else if (frame_start_q) begin
      slot_beam_enable <= beam_enable_q;
    end
  end

  // Select the lane clock, core_clk in test mode
  dbf_clock_mux u_lane_clock_mux (
    .functional_clk (rx_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (lane_clk)
  );

  // Join the lane soft reset ahead of the lane reset synchronizer, so that it asserts with
  // rx_clk stopped. Test mode leaves only rst_n, which keeps the lane reset controllable in scan.
  assign lane_reset_request_n = rst_n && (test_mode || !lane_reset_q);

  dbf_reset_synchronizer u_lane_reset (
    .clk        (lane_clk),
    .rst_n      (lane_reset_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (lane_rst_n)
  );

  // Capture and deserialize the lane
  dbf_lane_capture u_capture (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .rise_data  (rise_data),
    .rise_frame (rise_frame),
    .fall_data  (fall_data),
    .fall_frame (fall_frame)
  );

  dbf_lane_deserializer u_deserializer (
    .lane_clk            (lane_clk),
    .lane_rst_n          (lane_rst_n),
    .rise_data           (rise_data),
    .rise_frame          (rise_frame),
    .fall_data           (fall_data),
    .fall_frame          (fall_frame),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_element       (write_element),
    .write_position_gray (write_position_gray),
    .started             (lane_started)
  );

  // Align the lane in the two-port buffer
  dbf_sram_2p_256x32 u_alignment_buffer (
    .write_clk     (lane_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({8'd0, write_element}),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Decide whether the lane contributes
  dbf_lane_monitor u_monitor (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .write_position_gray (write_position_gray),
    .started             (lane_started),
    .lane_reset          (lane_reset_q),
    .frame_start         (frame_start_q),
    .frame_sample        (frame_sample_q),
    .read_offset         (read_offset_q),
    .lane_valid          (lane_valid),
    .lane_locked         (stat_lane_locked),
    .align_error         (stat_align_error),
    .write_position      (stat_write_position)
  );

  // Read the four elements of the slot
  dbf_alignment_read u_read (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start_q),
    .frame_sample   (frame_sample_q),
    .read_offset    (read_offset_q),
    .lane_valid     (lane_valid),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_element   (read_data[23:0]),
    .operand_load   (operand_load),
    .operand_second (operand_second),
    .operand_i      (operand_i),
    .operand_q      (operand_q)
  );

  // Form the element weights of each beam
  dbf_weight_generator u_weights (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .slice_row          (slice_row_q),
    .beam_valid         (bcast_valid_q),
    .beam_enabled       (slot_beam_enable[bcast_beam_q]),
    .doppler            (bcast_doppler_q),
    .steer_x            (bcast_steer_x_q),
    .steer_y            (bcast_steer_y_q),
    .weight_load        (operand_load),
    .weight_second_next (operand_second),
    .weight_active      (weight_active),
    .weight_enabled     (weight_enabled),
    .weight_second      (weight_second),
    .cos_digits         (cos_digits),
    .sin_digits         (sin_digits)
  );

  // Accumulate the partial beam sums
  dbf_beam_mac u_mac (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .weight_active  (weight_active),
    .weight_enabled (weight_enabled),
    .weight_second  (weight_second),
    .cos_digits     (cos_digits),
    .sin_digits     (sin_digits),
    .operand_i      (operand_i),
    .operand_q      (operand_q),
    .psum_valid     (psum_valid),
    .psum_i         (psum_i),
    .psum_q         (psum_q)
  );

endmodule
