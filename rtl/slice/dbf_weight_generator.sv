// Beam weight generator

module dbf_weight_generator (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       slice_row,
  input  logic             beam_valid,
  input  logic             beam_enabled,
  input  logic [15:0]      doppler,
  input  logic [15:0]      steer_x,
  input  logic [15:0]      steer_y,
  output logic             weight_load,
  output logic             weight_second_next,
  output logic             weight_active,
  output logic             weight_enabled,
  output logic             weight_second,
  output logic [1:0][17:0] cos_digits,
  output logic [1:0][17:0] sin_digits
);

  logic             phase_active;
  logic             phase_enabled;
  logic             phase_second;
  logic             phase_second_next;
  logic             phase_active_next;
  logic             phase_enabled_next;
  logic             phase_clk;
  logic [15:0]      row_phase;
  logic [15:0]      first_phase;
  logic [1:0][15:0] phase;
  logic [14:0]      phase_step;

  logic             lookup_active;
  logic             lookup_enabled;
  logic             lookup_second;
  logic             lookup_clk;
  logic [1:0][19:0] cos_base;
  logic [1:0][6:0]  cos_slope;
  logic [1:0][7:0]  cos_fraction;
  logic [1:0][19:0] sin_base;
  logic [1:0][6:0]  sin_slope;
  logic [1:0][7:0]  sin_fraction;

  logic weight_clk;

  // Sequence each beam over two cycles, elements 0 and 1 then 2 and 3
  assign phase_second_next = phase_active && !phase_second;
  assign phase_active_next = phase_second_next || beam_valid;
  assign phase_enabled_next = phase_second_next ? phase_enabled : beam_enabled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_active <= 1'b0;
      phase_enabled <= 1'b0;
      phase_second <= 1'b0;
    end else begin
      phase_active <= phase_active_next;
      phase_enabled <= phase_enabled_next;
      phase_second <= phase_second_next;
    end
  end

  // Add the row and column steering phases
  assign row_phase = (slice_row[0] ? steer_y : '0) + (slice_row[1] ? {steer_y[14:0], 1'b0} : '0);
  assign first_phase = doppler + row_phase;

  dbf_clock_gate u_phase_gate (
    .clk         (core_clk),
    .enable      (phase_active_next && phase_enabled_next),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (phase_second_next) begin
      phase[0] <= phase[0] + {phase_step, 1'b0};
      phase[1] <= phase[1] + {phase_step, 1'b0};
    end else begin
      phase[0] <= first_phase;
      phase[1] <= first_phase + steer_x;
      phase_step <= steer_x[14:0];
    end
  end

  // Pass the beam along with its table values
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_active <= 1'b0;
      lookup_enabled <= 1'b0;
      lookup_second <= 1'b0;
    end else begin
      lookup_active <= phase_active;
      lookup_enabled <= phase_enabled;
      lookup_second <= phase_second;
    end
  end

  dbf_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (phase_active && phase_enabled),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // Look up both arguments of each phase
  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic [1:0]  quadrant;
    logic [13:0] argument;
    logic [6:0]  direct_index;
    logic [7:0]  direct_fraction;
    logic [6:0]  mirror_index;
    logic [7:0]  mirror_fraction;
    logic [6:0]  cos_index;
    logic [6:0]  sin_index;
    logic [10:0] cos_table;
    logic [5:0]  cos_table_slope;
    logic [10:0] sin_table;
    logic [5:0]  sin_table_slope;
    logic        cos_negative;
    logic        sin_negative;

    assign quadrant = phase[k][15:14];
    assign argument = phase[k][13:0];

    // Split a and 16384 - a into table index and fraction
    assign direct_index = {1'b0, argument[13:8]};
    assign direct_fraction = argument[7:0];
    assign mirror_index = {1'b0, ~argument[13:8]} + {6'd0, argument[7:0] == 8'd0};
    assign mirror_fraction = 8'd0 - argument[7:0];

    // Apply the quadrant map, odd quadrants swap the table arguments
    assign cos_index = quadrant[0] ? direct_index : mirror_index;
    assign sin_index = quadrant[0] ? mirror_index : direct_index;
    assign cos_negative = quadrant[1] ^ quadrant[0];
    assign sin_negative = quadrant[1];

    dbf_quarter_sine u_cos_table (
      .index (cos_index),
      .sine  (cos_table),
      .slope (cos_table_slope)
    );

    dbf_quarter_sine u_sin_table (
      .index (sin_index),
      .sine  (sin_table),
      .slope (sin_table_slope)
    );

    // Store the signed table value above its rounding constant. A negative weight rounds with
    // 127 instead of 128, which makes it the exact negation of the positive one.
    always_ff @(posedge lookup_clk) begin
      if (cos_negative) begin
        cos_base[k] <= {12'd0 - {1'b0, cos_table}, 8'd127};
        cos_slope[k] <= 7'd0 - {1'b0, cos_table_slope};
      end else begin
        cos_base[k] <= {1'b0, cos_table, 8'd128};
        cos_slope[k] <= {1'b0, cos_table_slope};
      end
      if (sin_negative) begin
        sin_base[k] <= {12'd0 - {1'b0, sin_table}, 8'd127};
        sin_slope[k] <= 7'd0 - {1'b0, sin_table_slope};
      end else begin
        sin_base[k] <= {1'b0, sin_table, 8'd128};
        sin_slope[k] <= {1'b0, sin_table_slope};
      end
      cos_fraction[k] <= quadrant[0] ? direct_fraction : mirror_fraction;
      sin_fraction[k] <= quadrant[0] ? mirror_fraction : direct_fraction;
    end
  end

  // Pass the beam along with its weights
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      weight_active <= 1'b0;
      weight_enabled <= 1'b0;
      weight_second <= 1'b0;
    end else begin
      weight_active <= lookup_active;
      weight_enabled <= lookup_enabled;
      weight_second <= lookup_second;
    end
  end

  assign weight_load = lookup_active && lookup_enabled;
  assign weight_second_next = lookup_second;

  dbf_clock_gate u_weight_gate (
    .clk         (core_clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  // Recode a weight into six radix-4 digits, each {negative, double, single}
  function automatic logic [17:0] booth_digits(input logic [11:0] weight);
    logic [12:0] bits;
    bits = {weight, 1'b0};
    for (int i = 0; i < 6; i++) begin
      booth_digits[3 * i + 2] = bits[2 * i + 2] && !(bits[2 * i + 1] && bits[2 * i]);
      booth_digits[3 * i + 1] = (bits[2 * i + 2] && !bits[2 * i + 1] && !bits[2 * i]) || (!bits[2 * i + 2] && bits[2 * i + 1] && bits[2 * i]);
      booth_digits[3 * i] = bits[2 * i + 1] ^ bits[2 * i];
    end
  endfunction

  // Add the linear correction
  for (genvar k = 0; k < 2; k++) begin : g_correction
    logic [11:0] cos_weight;
    logic [11:0] sin_weight;

    assign cos_weight = 12'(($signed(cos_base[k]) + $signed(cos_slope[k]) * $signed({1'b0, cos_fraction[k]})) >>> 8);
    assign sin_weight = 12'(($signed(sin_base[k]) + $signed(sin_slope[k]) * $signed({1'b0, sin_fraction[k]})) >>> 8);

    // Register the weights already recoded for the multipliers
    always_ff @(posedge weight_clk) begin
      cos_digits[k] <= booth_digits(cos_weight);
      sin_digits[k] <= booth_digits(sin_weight);
    end
  end

endmodule
