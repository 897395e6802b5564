// Kalman slot-update engine and tracker store

module dbf_kalman #(
  parameter int NUM_BEAMS = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           slot_cycle,
  input  logic [5:0]           frame_sample,
  input  logic                 start_request,
  output logic                 busy,
  input  logic [4*NUM_BEAMS-1:0] measure_valid,
  output logic                 measure_clear,
  output logic [31:0]          measure_clear_mask,
  input  logic [3:0]           slot_length_log2,
  input  logic                 store_enable,
  input  logic                 store_write_enable,
  input  logic [7:0]           store_word,
  input  logic                 store_half,
  input  logic [31:0]          store_write_data,
  output logic [63:0]          store_read_data,
  output logic [1:0]           capture_param,
  input  logic [31:0]          capture_value,
  input  logic [23:0]          capture_rate,
  input  logic                 value_write_arming,
  input  logic [2:0]           value_write_beam,
  input  logic [1:0]           value_write_param,
  input  logic                 value_write_rate,
  input  logic [31:0]          value_write_data,
  output logic                 correction_armed,
  output logic [2:0]           correction_beam,
  output logic [1:0]           correction_param,
  output logic [31:0]          correction_value,
  output logic [23:0]          correction_rate,
  output logic [NUM_BEAMS-1:0] delay_limit_event
);

  localparam int FILTERS = 4 * NUM_BEAMS;
  localparam logic [4:0] LAST_FILTER = 5'(FILTERS - 1);
  localparam logic [6:0] LAST_STEP = 7'd71;

  // Filter f = 4b + p is processed in the four slots k0 + 4f to k0 + 4f + 3. The step
  // counter numbers the 72 cycles of those slots, so step = 18 * slot + slot_cycle.
  //
  // step  operation
  // 0-2   read words 4f, 4f+1, 4f+2
  // 2-11  predict p00', p01', p11' in the accumulator
  // 12-27 divide for K0
  // 28-47 divide for K1, check the limit, apply the sign
  // 28-67 multiply K0*e, (65536-K0)*p01', K1*e, K1*p01'
  // 48-49 write p00'', p01'' and the gains
  // 55-67 take the beam after its step, add the correction
  // 68-70 form p11'' and write it

  typedef enum logic [2:0] {
    X_ZERO,
    X_ACCUMULATOR,
    X_ACCUMULATOR_DOUBLE,
    X_CAPTURE_VALUE,
    X_CAPTURE_RATE
  } x_select_t;

  typedef enum logic [3:0] {
    Y_ZERO,
    Y_READ_HIGH,
    Y_READ_LOW,
    Y_P00,
    Y_P01,
    Y_P11,
    Y_DIVISOR,
    Y_GAIN_MAGNITUDE,
    Y_GAIN_PRODUCT,
    Y_VALUE_DELTA,
    Y_RATE_DELTA
  } y_select_t;

  logic             running;
  logic [6:0]       step;
  logic [4:0]       filter;
  logic             next_running;
  logic [6:0]       next_step;
  logic [4:0]       next_filter;
  logic             update_start;
  logic [2:0]       beam;
  logic [1:0]       param;
  logic             block_start;
  logic             update_end;
  logic             measure_clk;
  logic [FILTERS-1:0] measure_sampled;
  logic             measured;
  logic [63:0]      read_data;
  logic [31:0]      read_high;
  logic [31:0]      read_low;
  logic             engine_read;
  logic             engine_write;
  logic [1:0]       engine_word;
  logic [63:0]      engine_write_data;
  logic [63:0]      engine_write_mask;
  x_select_t        x_select;
  y_select_t        y_select;
  logic             alu_invert;
  logic             accumulator_load;
  logic             divide_step;
  x_select_t        x_select_next;
  y_select_t        y_select_next;
  logic             alu_invert_next;
  logic             accumulator_load_next;
  logic             divide_step_next;
  logic [35:0]      alu_x;
  logic [35:0]      alu_y;
  logic [35:0]      alu_sum;
  logic [35:0]      alu_operand;
  logic [12:0]      alu_low;
  logic [12:0]      alu_middle_0;
  logic [12:0]      alu_middle_1;
  logic [12:0]      alu_middle;
  logic [11:0]      alu_high_0;
  logic [11:0]      alu_high_1;
  logic             quotient_bit;
  logic             alu_subtract;
  logic [35:0]      accumulator;
  logic [31:0]      p00;
  logic [31:0]      p01;
  logic [31:0]      p11;
  logic [31:0]      innovation;
  logic [32:0]      divisor;
  logic [15:0]      k0;
  logic [17:0]      k1;
  logic             k1_limit;
  logic [31:0]      value_delta;
  logic [33:0]      rate_delta;
  logic [4:0]       rate_shift;
  logic             multiply_start;
  logic             multiply_p01;
  logic [17:0]      multiplier;
  logic [31:0]      multiplicand;
  logic [33:0]      scaled_product;
  logic [16:0]      k0_complement;
  logic             capture_step;
  logic             override_step;
  logic             value_override;
  logic             rate_override;
  logic             delay_low;
  logic             delay_high;
  logic             predict_clk;
  logic             innovation_clk;
  logic             divisor_clk;
  logic             delta_clk;
  logic             capture_value_clk;
  logic             capture_rate_clk;
  logic             p00_load;
  logic             p01_load;
  logic             p11_load;
  logic             capture_value_load;
  logic             capture_rate_load;

  // Saturate the accumulator to unsigned 32 bits
  function automatic logic [31:0] saturate_unsigned(input logic [35:0] value);
    if (value[35]) begin
      return 32'h0000_0000;
    end else if (value[34:32] != 3'd0) begin
      return 32'hFFFF_FFFF;
    end else begin
      return value[31:0];
    end
  endfunction

  // Saturate the accumulator to signed 32 bits
  function automatic logic [31:0] saturate_signed(input logic [35:0] value);
    if (value[35:31] == 5'b00000 || value[35:31] == 5'b11111) begin
      return value[31:0];
    end else if (value[35]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7FFF_FFFF;
    end
  endfunction

  // Saturate the accumulator to signed 24 bits
  function automatic logic [23:0] saturate_rate(input logic [35:0] value);
    if (value[35:23] == 13'h0000 || value[35:23] == 13'h1FFF) begin
      return value[23:0];
    end else if (value[35]) begin
      return 24'h80_0000;
    end else begin
      return 24'h7F_FFFF;
    end
  endfunction

  // Sequence the update
  assign block_start = (slot_cycle == 5'd17) & (frame_sample == 6'd63);
  assign update_start = busy & ~running & block_start;
  assign update_end = running & (step == LAST_STEP) & (filter == LAST_FILTER);

  always_comb begin
    next_running = running;
    next_step = step;
    next_filter = filter;
    if (update_start) begin
      next_running = 1'b1;
      next_step = 7'd0;
      next_filter = 5'd0;
    end else if (update_end) begin
      next_running = 1'b0;
      next_step = 7'd0;
      next_filter = 5'd0;
    end else if (running && step == LAST_STEP) begin
      next_step = 7'd0;
      next_filter = filter + 5'd1;
    end else if (running) begin
      next_step = step + 7'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      step <= 7'd0;
      filter <= 5'd0;
    end else begin
      busy <= (busy | start_request) & ~update_end;
      running <= next_running;
      step <= next_step;
      filter <= next_filter;
    end
  end

  assign beam = filter[4:2];
  assign param = filter[1:0];

  // Sample MEASURE_VALID at k0 and rotate it per filter
  // After the last rotation every bit is back in place, which gives the clear mask.
  dbf_clock_gate u_measure_gate (
    .clk         (core_clk),
    .enable      (update_start | (running & (step == LAST_STEP))),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      measure_sampled <= '0;
    end else if (running) begin
      measure_sampled <= {measure_sampled[0], measure_sampled[FILTERS-1:1]};
    end else begin
      measure_sampled <= measure_valid;
    end
  end

  assign measured = measure_sampled[0];
  assign measure_clear = update_end;
  assign measure_clear_mask = 32'({measure_sampled[0], measure_sampled[FILTERS-1:1]});

  // Access the tracker store
  always_comb begin
    engine_read = 1'b0;
    engine_write = 1'b0;
    engine_word = 2'd0;
    engine_write_data = 64'd0;
    engine_write_mask = {64{1'b1}};
    if (running) begin
      case (step)
        7'd0: begin
          engine_read = 1'b1;
          engine_word = 2'd0;
        end
        7'd1: begin
          engine_read = 1'b1;
          engine_word = 2'd1;
        end
        7'd2, 7'd8: begin
          engine_read = 1'b1;
          engine_word = 2'd2;
        end
        7'd48: begin
          engine_write = 1'b1;
          engine_word = 2'd0;
          engine_write_data = {measured ? {16'd0, k0} : p00, scaled_product[31:0]};
        end
        7'd49: begin
          engine_write = 1'b1;
          engine_word = 2'd3;
          engine_write_data = {16'd0, k0, {14{k1[17]}}, k1};
        end
        7'd70: begin
          engine_write = 1'b1;
          engine_word = 2'd1;
          engine_write_data = {saturate_unsigned(accumulator), 32'd0};
          engine_write_mask = {{32{1'b1}}, 32'd0};
        end
        default: begin
        end
      endcase
    end
  end

  dbf_sram_1p_256x64 u_store (
    .clk          (core_clk),
    .enable       (running ? (engine_read | engine_write) : store_enable),
    .write_enable (running ? engine_write : store_write_enable),
    .address      (running ? {1'b0, filter, engine_word} : store_word),
    .write_data   (running ? engine_write_data : {store_write_data, store_write_data}),
    .write_mask   (running ? engine_write_mask : (store_half ? {32'd0, {32{1'b1}}} : {{32{1'b1}}, 32'd0})),
    .read_data    (read_data)
  );

  assign store_read_data = read_data;
  assign read_high = read_data[63:32];
  assign read_low = read_data[31:0];

  // Decode the adder operation one cycle ahead
  always_comb begin
    x_select_next = X_ZERO;
    y_select_next = Y_ZERO;
    alu_invert_next = 1'b0;
    accumulator_load_next = 1'b0;
    divide_step_next = 1'b0;
    if (next_running) begin
      if ((next_step >= 7'd12 && next_step <= 7'd27) || (next_step >= 7'd31 && next_step <= 7'd46)) begin
        x_select_next = X_ACCUMULATOR_DOUBLE;
        y_select_next = Y_DIVISOR;
        accumulator_load_next = 1'b1;
        divide_step_next = 1'b1;
      end
      case (next_step)
        7'd2: begin
          y_select_next = Y_READ_HIGH;
          accumulator_load_next = 1'b1;
        end
        7'd3: begin
          x_select_next = X_ACCUMULATOR;
          y_select_next = Y_READ_LOW;
          accumulator_load_next = 1'b1;
        end
        7'd4, 7'd5: begin
          x_select_next = X_ACCUMULATOR;
          y_select_next = Y_P01;
          accumulator_load_next = 1'b1;
        end
        7'd6, 7'd8: begin
          x_select_next = X_ACCUMULATOR;
          y_select_next = Y_P11;
          accumulator_load_next = 1'b1;
        end
        7'd7: begin
          y_select_next = Y_P01;
          accumulator_load_next = 1'b1;
        end
        7'd9: begin
          y_select_next = Y_P11;
          accumulator_load_next = 1'b1;
        end
        7'd10: begin
          x_select_next = X_ACCUMULATOR;
          y_select_next = Y_READ_HIGH;
          accumulator_load_next = 1'b1;
        end
        7'd11: begin
          y_select_next = Y_P00;
          accumulator_load_next = 1'b1;
        end
        7'd28: begin
          y_select_next = Y_P01;
          alu_invert_next = p01[31];
          accumulator_load_next = 1'b1;
        end
        7'd29: begin
          x_select_next = X_ACCUMULATOR;
          y_select_next = Y_DIVISOR;
          accumulator_load_next = 1'b1;
          divide_step_next = 1'b1;
        end
        7'd30: begin
          x_select_next = X_ACCUMULATOR;
          y_select_next = Y_DIVISOR;
          divide_step_next = 1'b1;
        end
        7'd47: begin
          y_select_next = Y_GAIN_MAGNITUDE;
          alu_invert_next = p01[31];
        end
        7'd65: begin
          x_select_next = X_CAPTURE_VALUE;
          y_select_next = Y_VALUE_DELTA;
          accumulator_load_next = 1'b1;
        end
        7'd66: begin
          x_select_next = X_CAPTURE_RATE;
          y_select_next = Y_RATE_DELTA;
          accumulator_load_next = 1'b1;
        end
        7'd68: begin
          y_select_next = Y_P11;
          accumulator_load_next = 1'b1;
        end
        7'd69: begin
          x_select_next = X_ACCUMULATOR;
          y_select_next = Y_GAIN_PRODUCT;
          alu_invert_next = 1'b1;
          accumulator_load_next = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      x_select <= X_ZERO;
      y_select <= Y_ZERO;
      alu_invert <= 1'b0;
      accumulator_load <= 1'b0;
      divide_step <= 1'b0;
    end else begin
      x_select <= x_select_next;
      y_select <= y_select_next;
      alu_invert <= alu_invert_next;
      accumulator_load <= accumulator_load_next;
      divide_step <= divide_step_next;
    end
  end

  // Select the adder operands
  always_comb begin
    case (x_select)
      X_ACCUMULATOR: alu_x = accumulator;
      X_ACCUMULATOR_DOUBLE: alu_x = {accumulator[34:0], 1'b0};
      X_CAPTURE_VALUE: alu_x = {4'd0, correction_value};
      X_CAPTURE_RATE: alu_x = {{12{correction_rate[23]}}, correction_rate};
      default: alu_x = 36'd0;
    endcase
  end

  always_comb begin
    case (y_select)
      Y_READ_HIGH: alu_y = {4'd0, read_high};
      Y_READ_LOW: alu_y = {4'd0, read_low};
      Y_P00: alu_y = {4'd0, p00};
      Y_P01: alu_y = {{4{p01[31]}}, p01};
      Y_P11: alu_y = {4'd0, p11};
      Y_DIVISOR: alu_y = {3'd0, divisor};
      Y_GAIN_MAGNITUDE: alu_y = {19'd0, k1_limit ? 17'h1_FFFF : k1[16:0]};
      Y_GAIN_PRODUCT: alu_y = {{2{scaled_product[33]}}, scaled_product};
      Y_VALUE_DELTA: alu_y = {{4{value_delta[31]}}, value_delta};
      Y_RATE_DELTA: alu_y = {{2{rate_delta[33]}}, rate_delta};
      default: alu_y = 36'd0;
    endcase
  end

  // Add, subtract or divide one bit
  // The division does not restore. A negative remainder adds the divisor in the next step
  // instead, which gives the same quotient bits without a mux after the carry chain.
  // The carry-in enters as an extra low bit, so that each part maps to one two-operand adder.
  // The sum is a carry-select adder of three 12-bit parts: each upper part is added for both
  // carries in, and the carry out of the part below selects. Mapped as one adder, the sum
  // became a ripple carry chain of about 40 gates, the worst setup path of the routed chip.
  assign alu_subtract = divide_step ? ~accumulator[35] : alu_invert;
  assign alu_operand = alu_y ^ {36{alu_subtract}};
  assign alu_low = 13'(({1'b0, alu_x[11:0], 1'b1} + {1'b0, alu_operand[11:0], alu_subtract}) >> 1);
  assign alu_middle_0 = {1'b0, alu_x[23:12]} + {1'b0, alu_operand[23:12]};
  assign alu_middle_1 = 13'(({1'b0, alu_x[23:12], 1'b1} + {1'b0, alu_operand[23:12], 1'b1}) >> 1);
  assign alu_high_0 = alu_x[35:24] + alu_operand[35:24];
  assign alu_high_1 = 12'(({alu_x[35:24], 1'b1} + {alu_operand[35:24], 1'b1}) >> 1);
  assign alu_middle = alu_low[12] ? alu_middle_1 : alu_middle_0;
  assign alu_sum = {alu_middle[12] ? alu_high_1 : alu_high_0, alu_middle[11:0], alu_low[11:0]};
  assign quotient_bit = ~alu_sum[35];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator <= 36'd0;
    end else if (accumulator_load) begin
      accumulator <= alu_sum;
    end
  end

  // Load the predicted covariance
  assign p00_load = running & (step == 7'd7);
  assign p01_load = running & (step == 7'd2 || step == 7'd9);
  assign p11_load = running & (step == 7'd3 || step == 7'd11);

  dbf_clock_gate u_predict_gate (
    .clk         (core_clk),
    .enable      (p00_load | p01_load | p11_load),
    .test_enable (scan_en),
    .gated_clk   (predict_clk)
  );

  always_ff @(posedge predict_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p00 <= 32'd0;
      p01 <= 32'd0;
      p11 <= 32'd0;
    end else begin
      if (p00_load) begin
        p00 <= saturate_unsigned(accumulator);
      end
      if (p01_load) begin
        p01 <= (step == 7'd2) ? read_low : saturate_signed(accumulator);
      end
      if (p11_load) begin
        p11 <= (step == 7'd3) ? read_high : saturate_unsigned(accumulator);
      end
    end
  end

  // Load the innovation
  dbf_clock_gate u_innovation_gate (
    .clk         (core_clk),
    .enable      (running & (step == 7'd4)),
    .test_enable (scan_en),
    .gated_clk   (innovation_clk)
  );

  always_ff @(posedge innovation_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      innovation <= 32'd0;
    end else begin
      innovation <= read_low;
    end
  end

  // Form S = p00' + 65536
  dbf_clock_gate u_divisor_gate (
    .clk         (core_clk),
    .enable      (running & (step == 7'd8)),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divisor <= 33'd0;
    end else begin
      divisor <= {{1'b0, p00[31:16]} + 17'd1, p00[15:0]};
    end
  end

  // Collect the gain bits
  // Without a measurement the gains stay 0, which leaves p01' and p11' unchanged and makes dv and dr 0.
  // Step 30 compares the remainder of step 29 with S once more. A second non-negative result
  // means |p01'| >= 2S, so K1 takes its limit.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      k0 <= 16'd0;
      k1 <= 18'd0;
      k1_limit <= 1'b0;
    end else if (running) begin
      if (step >= 7'd12 && step <= 7'd27) begin
        k0 <= {k0[14:0], quotient_bit & measured};
      end
      if (step == 7'd29 || (step >= 7'd31 && step <= 7'd46)) begin
        k1 <= {k1[16:0], quotient_bit & measured};
      end
      if (step == 7'd30) begin
        k1_limit <= quotient_bit & ~accumulator[35] & measured;
      end
      if (step == 7'd47) begin
        k1 <= alu_sum[17:0];
      end
    end
  end

  // Multiply
  assign multiply_start = running & (step == 7'd28 || step == 7'd38 || step == 7'd48 || step == 7'd58);

  // Select the multiplicand a cycle ahead, it stays fixed through each product
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      multiply_p01 <= 1'b0;
    end else begin
      multiply_p01 <= (next_step >= 7'd38 && next_step < 7'd48) || next_step >= 7'd58;
    end
  end

  assign k0_complement = {k0 == 16'd0, 16'd0 - k0};

  always_comb begin
    if (step == 7'd28) begin
      multiplier = {2'd0, k0};
    end else if (step == 7'd38) begin
      multiplier = {1'b0, k0_complement};
    end else begin
      multiplier = k1;
    end
  end

  assign multiplicand = multiply_p01 ? p01 : innovation;

  dbf_kalman_multiplier u_multiplier (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (multiply_start),
    .multiplicand   (multiplicand),
    .multiplier     (multiplier),
    .scaled_product (scaled_product)
  );

  // Keep dv and dr
  assign rate_shift = {1'b0, slot_length_log2} + ((param == 2'd0) ? 5'd0 : 5'd4);

  dbf_clock_gate u_delta_gate (
    .clk         (core_clk),
    .enable      (running & (step == 7'd38 || step == 7'd58)),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      value_delta <= 32'd0;
      rate_delta <= 34'd0;
    end else if (step == 7'd38) begin
      value_delta <= scaled_product[31:0];
    end else begin
      rate_delta <= $signed(scaled_product) >>> rate_shift;
    end
  end

  // Take the filter's value and rate after the beam's step
  // A register write armed in cycle 10 of the last slot replaces the taken value before the correction adds.
  assign capture_param = param;
  assign capture_step = running & (step == 7'(55 + 32'(beam)));
  assign override_step = running & (step == 7'd64) & value_write_arming
                       & (value_write_beam == beam) & (value_write_param == param);
  assign value_override = override_step & ~value_write_rate;
  assign rate_override = override_step & value_write_rate;
  assign capture_value_load = capture_step | value_override | (running & (step == 7'd66));
  assign capture_rate_load = capture_step | rate_override | (running & (step == 7'd67));

  // Clamp the corrected delay
  assign delay_low = accumulator[35] | (accumulator[34:24] == 11'd0);
  assign delay_high = ~accumulator[35] & ((accumulator[34:32] != 3'd0) | (accumulator[31:24] == 8'hFF));

  dbf_clock_gate u_capture_value_gate (
    .clk         (core_clk),
    .enable      (capture_value_load),
    .test_enable (scan_en),
    .gated_clk   (capture_value_clk)
  );

  always_ff @(posedge capture_value_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      correction_value <= 32'd0;
    end else if (capture_step) begin
      correction_value <= capture_value;
    end else if (value_override) begin
      correction_value <= value_write_data;
    end else if (param != 2'd0) begin
      correction_value <= accumulator[31:0];
    end else if (delay_high) begin
      correction_value <= 32'hFEFF_FFFF;
    end else if (delay_low) begin
      correction_value <= 32'h0100_0000;
    end else begin
      correction_value <= accumulator[31:0];
    end
  end

  dbf_clock_gate u_capture_rate_gate (
    .clk         (core_clk),
    .enable      (capture_rate_load),
    .test_enable (scan_en),
    .gated_clk   (capture_rate_clk)
  );

  always_ff @(posedge capture_rate_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      correction_rate <= 24'd0;
    end else if (capture_step) begin
      correction_rate <= capture_rate;
    end else if (rate_override) begin
      correction_rate <= value_write_data[23:0];
    end else begin
      correction_rate <= saturate_rate(accumulator);
    end
  end

  // Hold the correction until its beam enters the tracker head
  // The target is kept apart from the filter count, which moves on before the last beams merge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      correction_armed <= 1'b0;
      correction_beam <= 3'd0;
      correction_param <= 2'd0;
    end else if (running && step == 7'd67) begin
      correction_armed <= measured;
      correction_beam <= beam;
      correction_param <= param;
    end else if (slot_cycle == 5'd7) begin
      correction_armed <= 1'b0;
    end
  end

  // Flag a clamped delay correction
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_limit
    assign delay_limit_event[b] = running & (step == 7'd66) & (beam == 3'(b)) & (param == 2'd0)
                                & measured & (delay_low | delay_high);
  end

endmodule
