// Tracker state and beam outputs

module dbf_tracker #(
  parameter int NUM_BEAMS = 8
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [4:0]              slot_cycle,
  input  logic [5:0]              frame_sample,
  input  logic [7:0]              write_pointer,
  input  logic                    run_request,
  input  logic                    value_write_request,
  input  logic [2:0]              value_write_beam,
  input  logic [1:0]              value_write_param,
  input  logic                    value_write_rate,
  input  logic [31:0]             value_write_data,
  output logic                    value_write_arming,
  input  logic [1:0]              read_param,
  input  logic                    read_rate,
  output logic [31:0]             read_data,
  input  logic [1:0]              capture_param,
  output logic [31:0]             capture_value,
  output logic [23:0]             capture_rate,
  input  logic                    correction_armed,
  input  logic [2:0]              correction_beam,
  input  logic [1:0]              correction_param,
  input  logic [31:0]             correction_value,
  input  logic [23:0]             correction_rate,
  output logic [NUM_BEAMS-1:0]    delay_limit_event,
  output logic [NUM_BEAMS*16-1:0] beam_doppler,
  output logic [NUM_BEAMS*16-1:0] beam_steer_x,
  output logic [NUM_BEAMS*16-1:0] beam_steer_y,
  output logic [NUM_BEAMS*8-1:0]  beam_read_base,
  output logic [NUM_BEAMS*10-1:0] beam_mu,
  output logic [NUM_BEAMS-1:0]    beam_delay_limit
);

  localparam logic [4:0] LAST_CYCLE = 5'd17;
  localparam logic [4:0] WRITE_CYCLE = 5'd10;
  localparam logic [4:0] MERGE_END_CYCLE = 5'd7;

  // The beams circulate through a ring. Entry 0 is the head that the step unit reads, and
  // the stepped beam enters at the last entry. In cycles 0 to NUM_BEAMS-1 the ring advances
  // one entry per cycle, so beam b is at the head in cycle b and every beam is back in its
  // own entry from cycle NUM_BEAMS to 17.
  logic [3:0][31:0] ring_value [NUM_BEAMS];
  logic [3:0][23:0] ring_rate [NUM_BEAMS];
  logic             rotate;
  logic             run;
  logic [3:0][31:0] step_value;
  logic [7:0]       step_read_base;
  logic [9:0]       step_mu;
  logic             step_delay_limit;
  logic             write_pending;
  logic             write_armed;
  logic             merge_cycle;
  logic [2:0]       arriving_beam;
  logic             write_merge;
  logic             correction_merge;
  logic [23:0]      read_rate_field;

  assign rotate = slot_cycle < 5'(NUM_BEAMS);

  // Sample RUN at the start of each block
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
    end else if (slot_cycle == LAST_CYCLE && frame_sample == 6'd63) begin
      run <= run_request;
    end
  end

  // Step the head beam
  dbf_tracker_step u_step (
    .value         (ring_value[0]),
    .rate          (ring_rate[0]),
    .run           (run),
    .write_pointer (write_pointer),
    .next_value    (step_value),
    .read_base     (step_read_base),
    .mu            (step_mu),
    .delay_limit   (step_delay_limit)
  );

  // Arm a register write in cycle 10
  assign value_write_arming = write_pending & (slot_cycle == WRITE_CYCLE);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
    end else if (value_write_request) begin
      write_pending <= 1'b1;
    end else if (value_write_arming) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_armed <= 1'b0;
    end else if (value_write_arming) begin
      write_armed <= 1'b1;
    end else if (slot_cycle == MERGE_END_CYCLE) begin
      write_armed <= 1'b0;
    end
  end

  // Find the beam that enters the head
  // A register write armed in cycle 10 and a correction armed in cycle 12 wait outside the
  // ring and are loaded into the head as their beam enters it, before the beam's next step.
  // Reads and the slot update only see a beam after its step, so the effect is that of a
  // write in cycle 10 or 12. Beam 0 reaches the head in cycle NUM_BEAMS-1, before either
  // is armed, so it is updated in place in cycle 17.
  assign merge_cycle = (slot_cycle < 5'(NUM_BEAMS - 1)) | (slot_cycle == LAST_CYCLE);
  assign arriving_beam = (slot_cycle == LAST_CYCLE) ? 3'd0 : slot_cycle[2:0] + 3'd1;
  assign write_merge = write_armed & merge_cycle & (arriving_beam == value_write_beam);
  assign correction_merge = correction_armed & merge_cycle & (arriving_beam == correction_beam);

  // Load the head entry field by field
  for (genvar p = 0; p < 4; p++) begin : g_head
    logic        correction_hit;
    logic        value_write_hit;
    logic        rate_write_hit;
    logic        value_clk;
    logic        rate_clk;
    logic [31:0] value;
    logic [23:0] rate;

    assign correction_hit = correction_merge & (correction_param == 2'(p));
    assign value_write_hit = write_merge & (value_write_param == 2'(p)) & ~value_write_rate;
    assign rate_write_hit = write_merge & (value_write_param == 2'(p)) & value_write_rate;

    dbf_clock_gate u_value_gate (
      .clk         (core_clk),
      .enable      (rotate | correction_hit | value_write_hit),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    dbf_clock_gate u_rate_gate (
      .clk         (core_clk),
      .enable      (rotate | correction_hit | rate_write_hit),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge value_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= (p == 0) ? 32'h0100_0000 : 32'd0;
      end else if (correction_hit) begin
        value <= correction_value;
      end else if (value_write_hit) begin
        value <= value_write_data;
      end else begin
        value <= ring_value[1][p];
      end
    end

    always_ff @(posedge rate_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rate <= 24'd0;
      end else if (correction_hit) begin
        rate <= correction_rate;
      end else if (rate_write_hit) begin
        rate <= value_write_data[23:0];
      end else begin
        rate <= ring_rate[1][p];
      end
    end

    assign ring_value[0][p] = value;
    assign ring_rate[0][p] = rate;
  end

  // Advance the other entries
  for (genvar i = 1; i < NUM_BEAMS; i++) begin : g_entry
    logic             entry_clk;
    logic [3:0][31:0] value;
    logic [3:0][23:0] rate;
    logic [3:0][31:0] value_in;
    logic [3:0][23:0] rate_in;

    if (i == NUM_BEAMS - 1) begin : g_tail
      assign value_in = step_value;
      assign rate_in = ring_rate[0];
    end else begin : g_middle
      assign value_in = ring_value[i + 1];
      assign rate_in = ring_rate[i + 1];
    end

    dbf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (rotate),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= {96'd0, 32'h0100_0000};
        rate <= 96'd0;
      end else begin
        value <= value_in;
        rate <= rate_in;
      end
    end

    assign ring_value[i] = value;
    assign ring_rate[i] = rate;
  end

  // Offer the beam stepped in the previous cycle to a register read and to the slot update
  // Both read the last entry, which keeps the head flops free for the step path.
  assign read_rate_field = ring_rate[NUM_BEAMS - 1][read_param];
  assign read_data = read_rate ? {{8{read_rate_field[23]}}, read_rate_field} : ring_value[NUM_BEAMS - 1][read_param];
  assign capture_value = ring_value[NUM_BEAMS - 1][capture_param];
  assign capture_rate = ring_rate[NUM_BEAMS - 1][capture_param];

  // Register the beam outputs after each step
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_output
    logic        output_clk;
    logic [15:0] doppler;
    logic [15:0] steer_x;
    logic [15:0] steer_y;
    logic [7:0]  read_base;
    logic [9:0]  mu;
    logic        delay_limit;

    dbf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (slot_cycle == 5'(b)),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        doppler <= 16'd0;
        steer_x <= 16'd0;
        steer_y <= 16'd0;
        read_base <= 8'd0;
        mu <= 10'd0;
        delay_limit <= 1'b0;
      end else begin
        doppler <= step_value[1][31:16];
        steer_x <= step_value[2][31:16];
        steer_y <= step_value[3][31:16];
        read_base <= step_read_base;
        mu <= step_mu;
        delay_limit <= step_delay_limit;
      end
    end

    assign beam_doppler[b*16 +: 16] = doppler;
    assign beam_steer_x[b*16 +: 16] = steer_x;
    assign beam_steer_y[b*16 +: 16] = steer_y;
    assign beam_read_base[b*8 +: 8] = read_base;
    assign beam_mu[b*10 +: 10] = mu;
    assign beam_delay_limit[b] = delay_limit;
    assign delay_limit_event[b] = step_delay_limit & (slot_cycle == 5'(b));
  end

endmodule
