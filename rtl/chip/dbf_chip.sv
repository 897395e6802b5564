// Rajang-DBF chip top

module dbf_chip (
  input         core_clk,
  input         rst_n,
  input  [3:0]  rx_clk,
  input  [3:0]  rx_frame,
  input  [7:0]  rx_data0,
  input  [7:0]  rx_data1,
  input  [7:0]  rx_data2,
  input  [7:0]  rx_data3,
  output [1:0]  tx_clk,
  output [1:0]  tx_frame,
  output [11:0] tx_data0,
  output [11:0] tx_data1,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         test_mode,
  input         scan_en
);

  logic        core_clk_core;
  logic        rst_n_core;
  logic [3:0]  rx_clk_core;
  logic [3:0]  rx_frame_core;
  logic [7:0]  rx_data0_core;
  logic [7:0]  rx_data1_core;
  logic [7:0]  rx_data2_core;
  logic [7:0]  rx_data3_core;
  logic [1:0]  tx_clk_core;
  logic [1:0]  tx_frame_core;
  logic [11:0] tx_data0_core;
  logic [11:0] tx_data1_core;
  logic [11:0] tx_data0_pin;
  logic [11:0] tx_data1_pin;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        test_mode_core;
  logic        scan_en_core;

  logic        frame_start;
  logic [5:0]  frame_sample;
  logic        bcast_valid;
  logic [2:0]  bcast_beam;
  logic [15:0] bcast_doppler;
  logic [15:0] bcast_steer_x;
  logic [15:0] bcast_steer_y;
  logic [3:0]  ctrl_lane_reset;
  logic [5:0]  ctrl_read_offset;
  logic [7:0]  ctrl_beam_enable;
  logic [3:0]  psum_valid;
  logic [79:0] psum_i;
  logic [79:0] psum_q;
  logic [3:0]  stat_lane_locked;
  logic [3:0]  stat_align_error;
  logic [23:0] stat_write_position;
  logic [1:0]  slice0_scan_out;
  logic [1:0]  slice1_scan_out;
  logic [1:0]  slice2_scan_out;
  logic [1:0]  slice3_scan_out;
  logic [3:0]  spine_scan_out;
  logic [3:0]  spine_scan_in;

  // Core and test pads
  sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  // Receive lane pads
  sg13g2_IOPadIn pad_rx_clk_0 (.pad(rx_clk[0]), .p2c(rx_clk_core[0]));
  sg13g2_IOPadIn pad_rx_clk_1 (.pad(rx_clk[1]), .p2c(rx_clk_core[1]));
  sg13g2_IOPadIn pad_rx_clk_2 (.pad(rx_clk[2]), .p2c(rx_clk_core[2]));
  sg13g2_IOPadIn pad_rx_clk_3 (.pad(rx_clk[3]), .p2c(rx_clk_core[3]));
  sg13g2_IOPadIn pad_rx_frame_0 (.pad(rx_frame[0]), .p2c(rx_frame_core[0]));
  sg13g2_IOPadIn pad_rx_frame_1 (.pad(rx_frame[1]), .p2c(rx_frame_core[1]));
  sg13g2_IOPadIn pad_rx_frame_2 (.pad(rx_frame[2]), .p2c(rx_frame_core[2]));
  sg13g2_IOPadIn pad_rx_frame_3 (.pad(rx_frame[3]), .p2c(rx_frame_core[3]));
  sg13g2_IOPadIn pad_rx_data0_0 (.pad(rx_data0[0]), .p2c(rx_data0_core[0]));
  sg13g2_IOPadIn pad_rx_data0_1 (.pad(rx_data0[1]), .p2c(rx_data0_core[1]));
  sg13g2_IOPadIn pad_rx_data0_2 (.pad(rx_data0[2]), .p2c(rx_data0_core[2]));
  sg13g2_IOPadIn pad_rx_data0_3 (.pad(rx_data0[3]), .p2c(rx_data0_core[3]));
  sg13g2_IOPadIn pad_rx_data0_4 (.pad(rx_data0[4]), .p2c(rx_data0_core[4]));
  sg13g2_IOPadIn pad_rx_data0_5 (.pad(rx_data0[5]), .p2c(rx_data0_core[5]));
  sg13g2_IOPadIn pad_rx_data0_6 (.pad(rx_data0[6]), .p2c(rx_data0_core[6]));
  sg13g2_IOPadIn pad_rx_data0_7 (.pad(rx_data0[7]), .p2c(rx_data0_core[7]));
  sg13g2_IOPadIn pad_rx_data1_0 (.pad(rx_data1[0]), .p2c(rx_data1_core[0]));
  sg13g2_IOPadIn pad_rx_data1_1 (.pad(rx_data1[1]), .p2c(rx_data1_core[1]));
  sg13g2_IOPadIn pad_rx_data1_2 (.pad(rx_data1[2]), .p2c(rx_data1_core[2]));
  sg13g2_IOPadIn pad_rx_data1_3 (.pad(rx_data1[3]), .p2c(rx_data1_core[3]));
  sg13g2_IOPadIn pad_rx_data1_4 (.pad(rx_data1[4]), .p2c(rx_data1_core[4]));
  sg13g2_IOPadIn pad_rx_data1_5 (.pad(rx_data1[5]), .p2c(rx_data1_core[5]));
  sg13g2_IOPadIn pad_rx_data1_6 (.pad(rx_data1[6]), .p2c(rx_data1_core[6]));
  sg13g2_IOPadIn pad_rx_data1_7 (.pad(rx_data1[7]), .p2c(rx_data1_core[7]));
  sg13g2_IOPadIn pad_rx_data2_0 (.pad(rx_data2[0]), .p2c(rx_data2_core[0]));
  sg13g2_IOPadIn pad_rx_data2_1 (.pad(rx_data2[1]), .p2c(rx_data2_core[1]));
  sg13g2_IOPadIn pad_rx_data2_2 (.pad(rx_data2[2]), .p2c(rx_data2_core[2]));
  sg13g2_IOPadIn pad_rx_data2_3 (.pad(rx_data2[3]), .p2c(rx_data2_core[3]));
  sg13g2_IOPadIn pad_rx_data2_4 (.pad(rx_data2[4]), .p2c(rx_data2_core[4]));
  sg13g2_IOPadIn pad_rx_data2_5 (.pad(rx_data2[5]), .p2c(rx_data2_core[5]));
  sg13g2_IOPadIn pad_rx_data2_6 (.pad(rx_data2[6]), .p2c(rx_data2_core[6]));
  sg13g2_IOPadIn pad_rx_data2_7 (.pad(rx_data2[7]), .p2c(rx_data2_core[7]));
  sg13g2_IOPadIn pad_rx_data3_0 (.pad(rx_data3[0]), .p2c(rx_data3_core[0]));
  sg13g2_IOPadIn pad_rx_data3_1 (.pad(rx_data3[1]), .p2c(rx_data3_core[1]));
  sg13g2_IOPadIn pad_rx_data3_2 (.pad(rx_data3[2]), .p2c(rx_data3_core[2]));
  sg13g2_IOPadIn pad_rx_data3_3 (.pad(rx_data3[3]), .p2c(rx_data3_core[3]));
  sg13g2_IOPadIn pad_rx_data3_4 (.pad(rx_data3[4]), .p2c(rx_data3_core[4]));
  sg13g2_IOPadIn pad_rx_data3_5 (.pad(rx_data3[5]), .p2c(rx_data3_core[5]));
  sg13g2_IOPadIn pad_rx_data3_6 (.pad(rx_data3[6]), .p2c(rx_data3_core[6]));
  sg13g2_IOPadIn pad_rx_data3_7 (.pad(rx_data3[7]), .p2c(rx_data3_core[7]));

  // Output lane pads
  sg13g2_IOPadOut16mA pad_tx_clk_0 (.pad(tx_clk[0]), .c2p(tx_clk_core[0]));
  sg13g2_IOPadOut16mA pad_tx_clk_1 (.pad(tx_clk[1]), .c2p(tx_clk_core[1]));
  sg13g2_IOPadOut16mA pad_tx_frame_0 (.pad(tx_frame[0]), .c2p(tx_frame_core[0]));
  sg13g2_IOPadOut16mA pad_tx_frame_1 (.pad(tx_frame[1]), .c2p(tx_frame_core[1]));
  sg13g2_IOPadOut16mA pad_tx_data0_0 (.pad(tx_data0[0]), .c2p(tx_data0_pin[0]));
  sg13g2_IOPadOut16mA pad_tx_data0_1 (.pad(tx_data0[1]), .c2p(tx_data0_pin[1]));
  sg13g2_IOPadOut16mA pad_tx_data0_2 (.pad(tx_data0[2]), .c2p(tx_data0_pin[2]));
  sg13g2_IOPadOut16mA pad_tx_data0_3 (.pad(tx_data0[3]), .c2p(tx_data0_pin[3]));
  sg13g2_IOPadOut16mA pad_tx_data0_4 (.pad(tx_data0[4]), .c2p(tx_data0_pin[4]));
  sg13g2_IOPadOut16mA pad_tx_data0_5 (.pad(tx_data0[5]), .c2p(tx_data0_pin[5]));
  sg13g2_IOPadOut16mA pad_tx_data0_6 (.pad(tx_data0[6]), .c2p(tx_data0_pin[6]));
  sg13g2_IOPadOut16mA pad_tx_data0_7 (.pad(tx_data0[7]), .c2p(tx_data0_pin[7]));
  sg13g2_IOPadOut16mA pad_tx_data0_8 (.pad(tx_data0[8]), .c2p(tx_data0_pin[8]));
  sg13g2_IOPadOut16mA pad_tx_data0_9 (.pad(tx_data0[9]), .c2p(tx_data0_pin[9]));
  sg13g2_IOPadOut16mA pad_tx_data0_10 (.pad(tx_data0[10]), .c2p(tx_data0_pin[10]));
  sg13g2_IOPadOut16mA pad_tx_data0_11 (.pad(tx_data0[11]), .c2p(tx_data0_pin[11]));
  sg13g2_IOPadOut16mA pad_tx_data1_0 (.pad(tx_data1[0]), .c2p(tx_data1_pin[0]));
  sg13g2_IOPadOut16mA pad_tx_data1_1 (.pad(tx_data1[1]), .c2p(tx_data1_pin[1]));
  sg13g2_IOPadOut16mA pad_tx_data1_2 (.pad(tx_data1[2]), .c2p(tx_data1_pin[2]));
  sg13g2_IOPadOut16mA pad_tx_data1_3 (.pad(tx_data1[3]), .c2p(tx_data1_pin[3]));
  sg13g2_IOPadOut16mA pad_tx_data1_4 (.pad(tx_data1[4]), .c2p(tx_data1_pin[4]));
  sg13g2_IOPadOut16mA pad_tx_data1_5 (.pad(tx_data1[5]), .c2p(tx_data1_pin[5]));
  sg13g2_IOPadOut16mA pad_tx_data1_6 (.pad(tx_data1[6]), .c2p(tx_data1_pin[6]));
  sg13g2_IOPadOut16mA pad_tx_data1_7 (.pad(tx_data1[7]), .c2p(tx_data1_pin[7]));
  sg13g2_IOPadOut16mA pad_tx_data1_8 (.pad(tx_data1[8]), .c2p(tx_data1_pin[8]));
  sg13g2_IOPadOut16mA pad_tx_data1_9 (.pad(tx_data1[9]), .c2p(tx_data1_pin[9]));
  sg13g2_IOPadOut16mA pad_tx_data1_10 (.pad(tx_data1[10]), .c2p(tx_data1_pin[10]));
  sg13g2_IOPadOut16mA pad_tx_data1_11 (.pad(tx_data1[11]), .c2p(tx_data1_pin[11]));

  // SPI pads
  sg13g2_IOPadIn pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // Send the scan chain outputs on the low lane bits in test_mode
  assign tx_data0_pin[11:6] = tx_data0_core[11:6];
  assign tx_data1_pin[11:6] = tx_data1_core[11:6];
  assign tx_data0_pin[5:0] = test_mode_core ? {spine_scan_out[1:0], slice2_scan_out, slice0_scan_out} : tx_data0_core[5:0];
  assign tx_data1_pin[5:0] = test_mode_core ? {spine_scan_out[3:2], slice3_scan_out, slice1_scan_out} : tx_data1_core[5:0];

  // Slice 0
  dbf_slice u_slice0 (
    .core_clk            (core_clk_core),
    .rx_clk              (rx_clk_core[0]),
    .rst_n               (rst_n_core),
    .rx_data             (rx_data0_core),
    .rx_frame            (rx_frame_core[0]),
    .frame_start         (frame_start),
    .frame_sample        (frame_sample),
    .bcast_valid         (bcast_valid),
    .bcast_beam          (bcast_beam),
    .bcast_doppler       (bcast_doppler),
    .bcast_steer_x       (bcast_steer_x),
    .bcast_steer_y       (bcast_steer_y),
    .ctrl_slice_row      (2'd0),
    .ctrl_lane_reset     (ctrl_lane_reset[0]),
    .ctrl_read_offset    (ctrl_read_offset),
    .ctrl_beam_enable    (ctrl_beam_enable),
    .psum_valid          (psum_valid[0]),
    .psum_i              (psum_i[19:0]),
    .psum_q              (psum_q[19:0]),
    .stat_lane_locked    (stat_lane_locked[0]),
    .stat_align_error    (stat_align_error[0]),
    .stat_write_position (stat_write_position[5:0]),
    .test_mode           (test_mode_core),
    .scan_en             (scan_en_core),
    .scan_in             ({rx_data0_core[1], rx_data0_core[0]}),
    .scan_out            (slice0_scan_out),
    .scan_through        (spine_scan_in[0])
  );

  // Slice 1
  dbf_slice u_slice1 (
    .core_clk            (core_clk_core),
    .rx_clk              (rx_clk_core[1]),
    .rst_n               (rst_n_core),
    .rx_data             (rx_data1_core),
    .rx_frame            (rx_frame_core[1]),
    .frame_start         (frame_start),
    .frame_sample        (frame_sample),
    .bcast_valid         (bcast_valid),
    .bcast_beam          (bcast_beam),
    .bcast_doppler       (bcast_doppler),
    .bcast_steer_x       (bcast_steer_x),
    .bcast_steer_y       (bcast_steer_y),
    .ctrl_slice_row      (2'd1),
    .ctrl_lane_reset     (ctrl_lane_reset[1]),
    .ctrl_read_offset    (ctrl_read_offset),
    .ctrl_beam_enable    (ctrl_beam_enable),
    .psum_valid          (psum_valid[1]),
    .psum_i              (psum_i[39:20]),
    .psum_q              (psum_q[39:20]),
    .stat_lane_locked    (stat_lane_locked[1]),
    .stat_align_error    (stat_align_error[1]),
    .stat_write_position (stat_write_position[11:6]),
    .test_mode           (test_mode_core),
    .scan_en             (scan_en_core),
    .scan_in             ({rx_data1_core[1], rx_data1_core[0]}),
    .scan_out            (slice1_scan_out),
    .scan_through        (spine_scan_in[1])
  );

  // Slice 2
  dbf_slice u_slice2 (
    .core_clk            (core_clk_core),
    .rx_clk              (rx_clk_core[2]),
    .rst_n               (rst_n_core),
    .rx_data             (rx_data2_core),
    .rx_frame            (rx_frame_core[2]),
    .frame_start         (frame_start),
    .frame_sample        (frame_sample),
    .bcast_valid         (bcast_valid),
    .bcast_beam          (bcast_beam),
    .bcast_doppler       (bcast_doppler),
    .bcast_steer_x       (bcast_steer_x),
    .bcast_steer_y       (bcast_steer_y),
    .ctrl_slice_row      (2'd2),
    .ctrl_lane_reset     (ctrl_lane_reset[2]),
    .ctrl_read_offset    (ctrl_read_offset),
    .ctrl_beam_enable    (ctrl_beam_enable),
    .psum_valid          (psum_valid[2]),
    .psum_i              (psum_i[59:40]),
    .psum_q              (psum_q[59:40]),
    .stat_lane_locked    (stat_lane_locked[2]),
    .stat_align_error    (stat_align_error[2]),
    .stat_write_position (stat_write_position[17:12]),
    .test_mode           (test_mode_core),
    .scan_en             (scan_en_core),
    .scan_in             ({rx_data2_core[1], rx_data2_core[0]}),
    .scan_out            (slice2_scan_out),
    .scan_through        (spine_scan_in[2])
  );

  // Slice 3
  dbf_slice u_slice3 (
    .core_clk            (core_clk_core),
    .rx_clk              (rx_clk_core[3]),
    .rst_n               (rst_n_core),
    .rx_data             (rx_data3_core),
    .rx_frame            (rx_frame_core[3]),
    .frame_start         (frame_start),
    .frame_sample        (frame_sample),
    .bcast_valid         (bcast_valid),
    .bcast_beam          (bcast_beam),
    .bcast_doppler       (bcast_doppler),
    .bcast_steer_x       (bcast_steer_x),
    .bcast_steer_y       (bcast_steer_y),
    .ctrl_slice_row      (2'd3),
    .ctrl_lane_reset     (ctrl_lane_reset[3]),
    .ctrl_read_offset    (ctrl_read_offset),
    .ctrl_beam_enable    (ctrl_beam_enable),
    .psum_valid          (psum_valid[3]),
    .psum_i              (psum_i[79:60]),
    .psum_q              (psum_q[79:60]),
    .stat_lane_locked    (stat_lane_locked[3]),
    .stat_align_error    (stat_align_error[3]),
    .stat_write_position (stat_write_position[23:18]),
    .test_mode           (test_mode_core),
    .scan_en             (scan_en_core),
    .scan_in             ({rx_data3_core[1], rx_data3_core[0]}),
    .scan_out            (slice3_scan_out),
    .scan_through        (spine_scan_in[3])
  );

  // Spine
  dbf_spine #(
    .NUM_BEAMS (8)
  ) u_spine (
    .core_clk            (core_clk_core),
    .rst_n               (rst_n_core),
    .test_mode           (test_mode_core),
    .scan_en             (scan_en_core),
    .spi_sck             (spi_sck_core),
    .spi_cs_n            (spi_cs_n_core),
    .spi_mosi            (spi_mosi_core),
    .spi_miso            (spi_miso_core),
    .frame_start         (frame_start),
    .frame_sample        (frame_sample),
    .bcast_valid         (bcast_valid),
    .bcast_beam          (bcast_beam),
    .bcast_doppler       (bcast_doppler),
    .bcast_steer_x       (bcast_steer_x),
    .bcast_steer_y       (bcast_steer_y),
    .ctrl_lane_reset     (ctrl_lane_reset),
    .ctrl_read_offset    (ctrl_read_offset),
    .ctrl_beam_enable    (ctrl_beam_enable),
    .psum_valid          (psum_valid),
    .psum_i              (psum_i),
    .psum_q              (psum_q),
    .stat_lane_locked    (stat_lane_locked),
    .stat_align_error    (stat_align_error),
    .stat_write_position (stat_write_position),
    .tx_clk              (tx_clk_core),
    .tx_frame            (tx_frame_core),
    .tx_data0            (tx_data0_core),
    .tx_data1            (tx_data1_core),
    .scan_in             (spine_scan_in),
    .scan_out            (spine_scan_out)
  );

endmodule
