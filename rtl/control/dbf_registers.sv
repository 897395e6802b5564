// Register map

module dbf_registers #(
  parameter int NUM_BEAMS = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 store_rst_n,
  input  logic                 scan_en,
  input  logic                 write_strobe,
  input  logic [14:0]          write_address,
  input  logic [31:0]          write_data,
  input  logic                 read_strobe,
  input  logic [14:0]          read_address,
  output logic                 read_load,
  output logic [31:0]          read_value,
  input  logic [4:0]           slot_cycle,
  input  logic [5:0]           frame_sample,
  input  logic [3:0]           lane_locked,
  input  logic [3:0]           lane_align_error,
  input  logic [23:0]          lane_write_position,
  output logic [3:0]           lane_reset,
  output logic [5:0]           read_offset,
  output logic [7:0]           beam_enable,
  output logic                 value_write_request,
  input  logic [31:0]          value_read_data,
  output logic                 run_request,
  output logic [3:0]           slot_length_log2,
  input  logic [NUM_BEAMS-1:0] delay_limit_event,
  output logic                 start_request,
  input  logic                 busy,
  output logic [31:0]          measure_valid,
  input  logic                 measure_clear,
  input  logic [31:0]          measure_clear_mask,
  output logic                 store_enable,
  output logic                 store_write_enable,
  output logic [7:0]           store_word,
  output logic                 store_half,
  output logic [31:0]          store_write_data,
  input  logic [63:0]          store_read_data
);

  localparam logic [31:0] CHIP_ID = {24'h44_4246, 8'(NUM_BEAMS)};
  localparam logic [7:0] BEAM_PRESENT = 8'((1 << NUM_BEAMS) - 1);

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_LANE_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_BEAM_ENABLE = 4'h2;
  localparam logic [3:0] ADDRESS_LANE_STATUS = 4'h3;
  localparam logic [3:0] ADDRESS_WRITE_POSITION = 4'h4;
  localparam logic [3:0] ADDRESS_SEQUENCE_POSITION = 4'h5;
  localparam logic [3:0] ADDRESS_TRACKER_CONTROL = 4'h6;
  localparam logic [3:0] ADDRESS_MEASURE_VALID = 4'h7;
  localparam logic [3:0] ADDRESS_DELAY_LIMIT = 4'h8;

  logic        write_register;
  logic        write_lane_control;
  logic        write_beam_enable;
  logic        write_lane_status;
  logic        write_tracker_control;
  logic        write_measure_valid;
  logic        write_delay_limit;
  logic        write_store;
  logic        read_register;
  logic        read_tracker;
  logic        read_store;
  logic        store_write;
  logic        store_read;
  logic        store_read_access;
  logic        access_error_event;
  logic        lane_control_clk;
  logic        beam_enable_clk;
  logic        measure_clk;
  logic [3:0]  lane_error_seen;
  logic        access_error;
  logic [7:0]  delay_limit;
  logic        tracker_read_pending;
  logic        tracker_read_ready;
  logic [1:0]  store_read_stage;
  logic [31:0] register_value;

  // Decode the write address
  assign write_register = write_strobe & (write_address[14:4] == 11'd0);
  assign write_lane_control = write_register & (write_address[3:0] == ADDRESS_LANE_CONTROL);
  assign write_beam_enable = write_register & (write_address[3:0] == ADDRESS_BEAM_ENABLE);
  assign write_lane_status = write_register & (write_address[3:0] == ADDRESS_LANE_STATUS);
  assign write_tracker_control = write_register & (write_address[3:0] == ADDRESS_TRACKER_CONTROL);
  assign write_measure_valid = write_register & (write_address[3:0] == ADDRESS_MEASURE_VALID);
  assign write_delay_limit = write_register & (write_address[3:0] == ADDRESS_DELAY_LIMIT);
  assign value_write_request = write_strobe & (write_address[14:6] == 9'h004) & BEAM_PRESENT[write_address[5:3]];
  assign write_store = write_strobe & (write_address[14:9] == 6'h08);

  // Decode the read address
  assign read_register = read_address[14:4] == 11'd0;
  assign read_tracker = (read_address[14:6] == 9'h004) & BEAM_PRESENT[read_address[5:3]];
  assign read_store = read_address[14:9] == 6'h08;

  // Lane control
  dbf_clock_gate u_lane_control_gate (
    .clk         (core_clk),
    .enable      (write_lane_control),
    .test_enable (scan_en),
    .gated_clk   (lane_control_clk)
  );

  always_ff @(posedge lane_control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset <= 4'hF;
      read_offset <= 6'd0;
    end else begin
      lane_reset <= write_data[3:0];
      read_offset <= write_data[13:8];
    end
  end

  // Beam enable
  dbf_clock_gate u_beam_enable_gate (
    .clk         (core_clk),
    .enable      (write_beam_enable),
    .test_enable (scan_en),
    .gated_clk   (beam_enable_clk)
  );

  always_ff @(posedge beam_enable_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beam_enable <= 8'hFF;
    end else begin
      beam_enable <= write_data[7:0];
    end
  end

  // Tracker control
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_length_log2 <= 4'd0;
      run_request <= 1'b0;
    end else if (write_tracker_control) begin
      slot_length_log2 <= write_data[3:0];
      run_request <= write_data[4];
    end
  end

  assign start_request = write_tracker_control & write_data[8] & ~busy;

  // Measurement flags
  // A write in the cycle that ends an update is taken whole, so new flags are not lost.
  dbf_clock_gate u_measure_gate (
    .clk         (core_clk),
    .enable      (write_measure_valid | measure_clear),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      measure_valid <= 32'd0;
    end else if (write_measure_valid) begin
      measure_valid <= write_data;
    end else begin
      measure_valid <= measure_valid & ~measure_clear_mask;
    end
  end

  // Sticky status bits, an event in the cycle of a clearing write wins
  assign access_error_event = busy & (write_store | (read_strobe & read_store));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_error_seen <= 4'd0;
      access_error <= 1'b0;
      delay_limit <= 8'd0;
    end else begin
      lane_error_seen <= (lane_error_seen & ~(write_data[7:4] & {4{write_lane_status}})) | lane_align_error;
      access_error <= (access_error & ~(write_data[17] & write_tracker_control)) | access_error_event;
      delay_limit <= (delay_limit & ~(write_data[7:0] & {8{write_delay_limit}})) | 8'(delay_limit_event);
    end
  end

  // Tracker store access, refused while an update runs
  // The access is registered and made in the next cycle, from flops that
  // store_rst_n clears only after a core_clk edge, so that the macro's enable,
  // write enable and address change only at core_clk edges, also when rst_n
  // falls. The slot update cannot start in that cycle, since busy is low.
  // The write data and half come from the SPI write hold, which has no reset
  // and holds until the next write frame completes.
  assign store_write = write_store & ~busy;
  assign store_read = read_strobe & read_store & ~busy;

  always_ff @(posedge core_clk or negedge store_rst_n) begin
    if (!store_rst_n) begin
      store_enable <= 1'b0;
      store_write_enable <= 1'b0;
      store_read_access <= 1'b0;
      store_word <= 8'd0;
    end else begin
      store_enable <= store_write | store_read;
      store_write_enable <= store_write;
      store_read_access <= store_read;
      store_word <= store_write ? write_address[8:1] : read_address[8:1];
    end
  end

  assign store_half = write_address[0];
  assign store_write_data = write_data;

  // Wait for the cycle after the beam's step
  assign tracker_read_ready = tracker_read_pending & (slot_cycle == {2'b00, read_address[5:3]} + 5'd1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tracker_read_pending <= 1'b0;
    end else if (read_strobe & read_tracker) begin
      tracker_read_pending <= 1'b1;
    end else if (tracker_read_ready) begin
      tracker_read_pending <= 1'b0;
    end
  end

  // Follow the store read latency
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_read_stage <= 2'd0;
    end else begin
      store_read_stage <= {store_read_stage[0], store_read_access};
    end
  end

  // Select a register
  always_comb begin
    register_value = 32'd0;
    if (read_register) begin
      case (read_address[3:0])
        ADDRESS_ID: register_value = CHIP_ID;
        ADDRESS_LANE_CONTROL: register_value = {18'd0, read_offset, 4'd0, lane_reset};
        ADDRESS_BEAM_ENABLE: register_value = {24'd0, beam_enable};
        ADDRESS_LANE_STATUS: register_value = {24'd0, lane_error_seen, lane_locked};
        ADDRESS_WRITE_POSITION: register_value = {2'd0, lane_write_position[23:18], 2'd0, lane_write_position[17:12],
                                                  2'd0, lane_write_position[11:6], 2'd0, lane_write_position[5:0]};
        ADDRESS_SEQUENCE_POSITION: register_value = {26'd0, frame_sample};
        ADDRESS_TRACKER_CONTROL: register_value = {14'd0, access_error, busy, 11'd0, run_request, slot_length_log2};
        ADDRESS_MEASURE_VALID: register_value = measure_valid;
        ADDRESS_DELAY_LIMIT: register_value = {24'd0, delay_limit};
        default: register_value = 32'd0;
      endcase
    end
  end

  // Answer the read
  // A store read while busy falls through to the register select, which gives 0.
  assign read_load = tracker_read_ready | store_read_stage[1] | (read_strobe & ~read_tracker & ~store_read);

  always_comb begin
    if (tracker_read_ready) begin
      read_value = value_read_data;
    end else if (store_read_stage[1]) begin
      read_value = read_address[0] ? store_read_data[31:0] : store_read_data[63:32];
    end else begin
      read_value = register_value;
    end
  end

endmodule
