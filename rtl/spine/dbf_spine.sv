// Spine

module dbf_spine #(
  parameter int NUM_BEAMS = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        frame_start,
  output logic [5:0]  frame_sample,
  output logic        bcast_valid,
  output logic [2:0]  bcast_beam,
  output logic [15:0] bcast_doppler,
  output logic [15:0] bcast_steer_x,
  output logic [15:0] bcast_steer_y,
  output logic [3:0]  ctrl_lane_reset,
  output logic [5:0]  ctrl_read_offset,
  output logic [7:0]  ctrl_beam_enable,
  input  logic [3:0]  psum_valid,
  input  logic [79:0] psum_i,
  input  logic [79:0] psum_q,
  input  logic [3:0]  stat_lane_locked,
  input  logic [3:0]  stat_align_error,
  input  logic [23:0] stat_write_position,
  output logic [1:0]  tx_clk,
  output logic [1:0]  tx_frame,
  output logic [11:0] tx_data0,
  output logic [11:0] tx_data1,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Partial-sum arrival cycle of beam 0 and interpolator depth
  localparam int PSUM_CYCLE = 10;
  localparam int FARROW_DEPTH = 11;

  logic                    core_rst_n;
  logic [4:0]              slot_cycle;
  logic [7:0]              write_pointer;
  logic [5:0]              read_offset;
  logic [5:0]              block_sample;
  logic                    lanes_unlocked;
  logic [7:0]              line_write_address;
  logic [NUM_BEAMS*16-1:0] beam_doppler;
  logic [NUM_BEAMS*16-1:0] beam_steer_x;
  logic [NUM_BEAMS*16-1:0] beam_steer_y;
  logic [NUM_BEAMS*8-1:0]  beam_read_base;
  logic [NUM_BEAMS*10-1:0] beam_mu;
  logic [NUM_BEAMS-1:0]    beam_delay_limit;
  logic [31:0]             beam_sample;
  logic [NUM_BEAMS*32-1:0] line_data;
  logic [NUM_BEAMS*10-1:0] line_mu;
  logic                    select_q;
  logic [31:0]             tap0;
  logic [31:0]             tap1;
  logic [31:0]             tap2;
  logic [31:0]             tap3;
  logic [9:0]              tap_mu;
  logic [11:0]             farrow_result;
  logic                    lane_run;
  logic                    divider_run;
  logic                    lane_active;
  logic                    word_load;
  logic [12:0]             lane0_word;
  logic [12:0]             lane1_word;

  // Core reset
  dbf_reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // SPI, registers and tracker
  dbf_control #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .spi_sck             (spi_sck),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .slot_cycle          (slot_cycle),
    .frame_sample        (write_pointer[5:0]),
    .write_pointer       (write_pointer),
    .lane_locked         (stat_lane_locked),
    .lane_align_error    (stat_align_error),
    .lane_write_position (stat_write_position),
    .lane_reset          (ctrl_lane_reset),
    .read_offset         (read_offset),
    .beam_enable         (ctrl_beam_enable),
    .beam_doppler        (beam_doppler),
    .beam_steer_x        (beam_steer_x),
    .beam_steer_y        (beam_steer_y),
    .beam_read_base      (beam_read_base),
    .beam_mu             (beam_mu),
    .beam_delay_limit    (beam_delay_limit)
  );

  // Sequencer
  dbf_sequencer #(
    .PSUM_CYCLE (PSUM_CYCLE)
  ) u_sequencer (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .read_offset        (read_offset),
    .lane_locked        (stat_lane_locked),
    .slot_cycle         (slot_cycle),
    .write_pointer      (write_pointer),
    .frame_start        (frame_start),
    .frame_sample       (frame_sample),
    .slice_read_offset  (ctrl_read_offset),
    .block_sample       (block_sample),
    .lanes_unlocked     (lanes_unlocked),
    .line_write_address (line_write_address)
  );

  // Phase broadcast
  dbf_broadcast #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_broadcast (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .slot_cycle    (slot_cycle),
    .beam_doppler  (beam_doppler),
    .beam_steer_x  (beam_steer_x),
    .beam_steer_y  (beam_steer_y),
    .bcast_valid   (bcast_valid),
    .bcast_beam    (bcast_beam),
    .bcast_doppler (bcast_doppler),
    .bcast_steer_x (bcast_steer_x),
    .bcast_steer_y (bcast_steer_y)
  );

  // Beam adder
  dbf_beam_adder u_beam_adder (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .psum_valid  (psum_valid),
    .psum_i      (psum_i),
    .psum_q      (psum_q),
    .beam_sample (beam_sample)
  );

  // Delay lines
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_line
    dbf_delay_line #(
      .BEAM       (b),
      .PSUM_CYCLE (PSUM_CYCLE)
    ) u_line (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .slot_cycle    (slot_cycle),
      .read_base     (beam_read_base[8*b +: 8]),
      .mu            (beam_mu[10*b +: 10]),
      .write_address (line_write_address),
      .write_data    (beam_sample),
      .read_data     (line_data[32*b +: 32]),
      .line_mu       (line_mu[10*b +: 10])
    );
  end

  // Interpolator
  dbf_tap_aligner #(
    .NUM_BEAMS  (NUM_BEAMS),
    .PSUM_CYCLE (PSUM_CYCLE)
  ) u_tap_aligner (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .slot_cycle (slot_cycle),
    .line_data  (line_data),
    .line_mu    (line_mu),
    .select_q   (select_q),
    .tap0       (tap0),
    .tap1       (tap1),
    .tap2       (tap2),
    .tap3       (tap3),
    .tap_mu     (tap_mu)
  );

  dbf_farrow u_farrow (
    .core_clk (core_clk),
    .select_q (select_q),
    .tap0     (tap0),
    .tap1     (tap1),
    .tap2     (tap2),
    .tap3     (tap3),
    .mu       (tap_mu),
    .result   (farrow_result)
  );

  // Output lanes
  dbf_output_feed #(
    .NUM_BEAMS    (NUM_BEAMS),
    .PSUM_CYCLE   (PSUM_CYCLE),
    .FARROW_DEPTH (FARROW_DEPTH)
  ) u_output_feed (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .farrow_result  (farrow_result),
    .block_sample   (block_sample),
    .lanes_unlocked (lanes_unlocked),
    .delay_limit    (beam_delay_limit),
    .lane_run       (lane_run),
    .divider_run    (divider_run),
    .lane_active    (lane_active),
    .word_load      (word_load),
    .lane0_word     (lane0_word),
    .lane1_word     (lane1_word)
  );

  dbf_output_lane u_lane0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .lane_run    (lane_run),
    .divider_run (divider_run),
    .lane_active (lane_active),
    .word_load   (word_load),
    .next_word   (lane0_word),
    .tx_clk      (tx_clk[0]),
    .tx_frame    (tx_frame[0]),
    .tx_data     (tx_data0)
  );

  dbf_output_lane u_lane1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .lane_run    (lane_run),
    .divider_run (divider_run),
    .lane_active (lane_active),
    .word_load   (word_load),
    .next_word   (lane1_word),
    .tx_clk      (tx_clk[1]),
    .tx_frame    (tx_frame[1]),
    .tx_data     (tx_data1)
  );

  // Scan chains are stitched by the chip flow
  assign scan_out = '0;

endmodule
