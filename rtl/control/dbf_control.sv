// Control: SPI, registers, tracker and slot update

module dbf_control #(
  parameter int NUM_BEAMS = 8
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    spi_sck,
  input  logic                    spi_cs_n,
  input  logic                    spi_mosi,
  output logic                    spi_miso,
  input  logic [4:0]              slot_cycle,
  input  logic [5:0]              frame_sample,
  input  logic [7:0]              write_pointer,
  input  logic [3:0]              lane_locked,
  input  logic [3:0]              lane_align_error,
  input  logic [23:0]             lane_write_position,
  output logic [3:0]              lane_reset,
  output logic [5:0]              read_offset,
  output logic [7:0]              beam_enable,
  output logic [NUM_BEAMS*16-1:0] beam_doppler,
  output logic [NUM_BEAMS*16-1:0] beam_steer_x,
  output logic [NUM_BEAMS*16-1:0] beam_steer_y,
  output logic [NUM_BEAMS*8-1:0]  beam_read_base,
  output logic [NUM_BEAMS*10-1:0] beam_mu,
  output logic [NUM_BEAMS-1:0]    beam_delay_limit
);

  logic                 write_strobe;
  logic [14:0]          write_address;
  logic [31:0]          write_data;
  logic                 read_strobe;
  logic [14:0]          read_address;
  logic                 read_load;
  logic [31:0]          read_value;
  logic                 value_write_request;
  logic                 value_write_arming;
  logic [31:0]          value_read_data;
  logic                 run_request;
  logic [3:0]           slot_length_log2;
  logic [NUM_BEAMS-1:0] step_limit_event;
  logic [NUM_BEAMS-1:0] correction_limit_event;
  logic                 start_request;
  logic                 busy;
  logic [31:0]          measure_valid;
  logic                 measure_clear;
  logic [31:0]          measure_clear_mask;
  logic                 store_enable;
  logic                 store_write_enable;
  logic [7:0]           store_word;
  logic                 store_half;
  logic [31:0]          store_write_data;
  logic [63:0]          store_read_data;
  logic [1:0]           capture_param;
  logic [31:0]          capture_value;
  logic [23:0]          capture_rate;
  logic                 correction_armed;
  logic [2:0]           correction_beam;
  logic [1:0]           correction_param;
  logic [31:0]          correction_value;
  logic [23:0]          correction_rate;

  logic [1:0]           store_sync;
  logic                 store_rst_n;

  // Take the core reset through core_clk flops without asynchronous clear for
  // the tracker store's users: the slot update engine, the SPI slave's core side
  // and the store access registers. They then enter and leave reset on core_clk
  // edges, so that the store macro's enable, write enable and address change
  // only at those edges when rst_n falls. In test_mode the reset pin passes.
  always_ff @(posedge core_clk) begin
    store_sync[0] <= core_rst_n;
    store_sync[1] <= store_sync[0];
  end

  assign store_rst_n = test_mode ? core_rst_n : store_sync[1];

  dbf_spi_slave u_spi (
    .core_clk      (core_clk),
    .core_rst_n    (store_rst_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data),
    .read_strobe   (read_strobe),
    .read_address  (read_address),
    .read_load     (read_load),
    .read_value    (read_value)
  );

  dbf_registers #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_registers (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .store_rst_n         (store_rst_n),
    .scan_en             (scan_en),
    .write_strobe        (write_strobe),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_strobe         (read_strobe),
    .read_address        (read_address),
    .read_load           (read_load),
    .read_value          (read_value),
    .slot_cycle          (slot_cycle),
    .frame_sample        (frame_sample),
    .lane_locked         (lane_locked),
    .lane_align_error    (lane_align_error),
    .lane_write_position (lane_write_position),
    .lane_reset          (lane_reset),
    .read_offset         (read_offset),
    .beam_enable         (beam_enable),
    .value_write_request (value_write_request),
    .value_read_data     (value_read_data),
    .run_request         (run_request),
    .slot_length_log2    (slot_length_log2),
    .delay_limit_event   (step_limit_event | correction_limit_event),
    .start_request       (start_request),
    .busy                (busy),
    .measure_valid       (measure_valid),
    .measure_clear       (measure_clear),
    .measure_clear_mask  (measure_clear_mask),
    .store_enable        (store_enable),
    .store_write_enable  (store_write_enable),
    .store_word          (store_word),
    .store_half          (store_half),
    .store_write_data    (store_write_data),
    .store_read_data     (store_read_data)
  );

  dbf_tracker #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_tracker (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .slot_cycle          (slot_cycle),
    .frame_sample        (frame_sample),
    .write_pointer       (write_pointer),
    .run_request         (run_request),
    .value_write_request (value_write_request),
    .value_write_beam    (write_address[5:3]),
    .value_write_param   (write_address[2:1]),
    .value_write_rate    (write_address[0]),
    .value_write_data    (write_data),
    .value_write_arming  (value_write_arming),
    .read_param          (read_address[2:1]),
    .read_rate           (read_address[0]),
    .read_data           (value_read_data),
    .capture_param       (capture_param),
    .capture_value       (capture_value),
    .capture_rate        (capture_rate),
    .correction_armed    (correction_armed),
    .correction_beam     (correction_beam),
    .correction_param    (correction_param),
    .correction_value    (correction_value),
    .correction_rate     (correction_rate),
    .delay_limit_event   (step_limit_event),
    .beam_doppler        (beam_doppler),
    .beam_steer_x        (beam_steer_x),
    .beam_steer_y        (beam_steer_y),
    .beam_read_base      (beam_read_base),
    .beam_mu             (beam_mu),
    .beam_delay_limit    (beam_delay_limit)
  );

  dbf_kalman #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_kalman (
    .core_clk            (core_clk),
    .core_rst_n          (store_rst_n),
    .scan_en             (scan_en),
    .slot_cycle          (slot_cycle),
    .frame_sample        (frame_sample),
    .start_request       (start_request),
    .busy                (busy),
    .measure_valid       (measure_valid[4*NUM_BEAMS-1:0]),
    .measure_clear       (measure_clear),
    .measure_clear_mask  (measure_clear_mask),
    .slot_length_log2    (slot_length_log2),
    .store_enable        (store_enable),
    .store_write_enable  (store_write_enable),
    .store_word          (store_word),
    .store_half          (store_half),
    .store_write_data    (store_write_data),
    .store_read_data     (store_read_data),
    .capture_param       (capture_param),
    .capture_value       (capture_value),
    .capture_rate        (capture_rate),
    .value_write_arming  (value_write_arming),
    .value_write_beam    (write_address[5:3]),
    .value_write_param   (write_address[2:1]),
    .value_write_rate    (write_address[0]),
    .value_write_data    (write_data),
    .correction_armed    (correction_armed),
    .correction_beam     (correction_beam),
    .correction_param    (correction_param),
    .correction_value    (correction_value),
    .correction_rate     (correction_rate),
    .delay_limit_event   (correction_limit_event)
  );

endmodule
