// Beam multiply-accumulate and partial-sum port

module dbf_beam_mac (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             weight_active,
  input  logic             weight_enabled,
  input  logic             weight_second,
  input  logic [1:0][17:0] cos_digits,
  input  logic [1:0][17:0] sin_digits,
  input  logic [1:0][11:0] operand_i,
  input  logic [1:0][11:0] operand_q,
  output logic             psum_valid,
  output logic [19:0]      psum_i,
  output logic [19:0]      psum_q
);

  localparam logic signed [25:0] ROUNDING = 26'sd32;

  logic               product_active;
  logic               product_enabled;
  logic               product_second;
  logic               product_clk;
  logic signed [17:0] i_cos_low [2];
  logic signed [17:0] i_cos_high [2];
  logic signed [17:0] q_sin_low [2];
  logic signed [17:0] q_sin_high [2];
  logic signed [17:0] i_sin_low [2];
  logic signed [17:0] i_sin_high [2];
  logic signed [17:0] q_cos_low [2];
  logic signed [17:0] q_cos_high [2];

  logic               accumulator_clk;
  logic               psum_clk;
  logic signed [25:0] accumulator_i;
  logic signed [25:0] accumulator_q;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  // Pass the beam along with its products
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_active <= 1'b0;
      product_enabled <= 1'b0;
      product_second <= 1'b0;
    end else begin
      product_active <= weight_active;
      product_enabled <= weight_enabled;
      product_second <= weight_second;
    end
  end

  dbf_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (weight_active && weight_enabled),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Form one radix-4 row, a negative row as its inverse plus a carry in its lowest bit
  function automatic logic signed [17:0] booth_row(input logic signed [11:0] operand, input logic [2:0] digit);
    logic [12:0] selected;
    selected = digit[1] ? {operand, 1'b0} : (digit[0] ? {operand[11], operand} : 13'd0);
    booth_row = 18'($signed(selected ^ {13{digit[2]}}));
  endfunction

  // Multiply by three digits, one half of the weight
  function automatic logic signed [17:0] booth_product(input logic signed [11:0] operand, input logic [8:0] digits);
    booth_product = booth_row(operand, digits[2:0])
                  + (booth_row(operand, digits[5:3]) <<< 2)
                  + (booth_row(operand, digits[8:6]) <<< 4)
                  + 18'({digits[8], 1'b0, digits[5], 1'b0, digits[2]});
  endfunction

  // Multiply each element by both halves of both weights
  for (genvar k = 0; k < 2; k++) begin : g_multiply
    logic signed [11:0] element_i;
    logic signed [11:0] element_q;

    assign element_i = $signed(operand_i[k]);
    assign element_q = $signed(operand_q[k]);

    always_ff @(posedge product_clk) begin
      i_cos_low[k] <= booth_product(element_i, cos_digits[k][8:0]);
      i_cos_high[k] <= booth_product(element_i, cos_digits[k][17:9]);
      q_sin_low[k] <= booth_product(element_q, sin_digits[k][8:0]);
      q_sin_high[k] <= booth_product(element_q, sin_digits[k][17:9]);
      i_sin_low[k] <= booth_product(element_i, sin_digits[k][8:0]);
      i_sin_high[k] <= booth_product(element_i, sin_digits[k][17:9]);
      q_cos_low[k] <= booth_product(element_q, cos_digits[k][8:0]);
      q_cos_high[k] <= booth_product(element_q, cos_digits[k][17:9]);
    end
  end

  // Add both elements, re = i cos - q sin and im = i sin + q cos
  assign sum_i = accumulator_i
               + 26'(i_cos_low[0]) + (26'(i_cos_high[0]) <<< 6) - 26'(q_sin_low[0]) - (26'(q_sin_high[0]) <<< 6)
               + 26'(i_cos_low[1]) + (26'(i_cos_high[1]) <<< 6) - 26'(q_sin_low[1]) - (26'(q_sin_high[1]) <<< 6);
  assign sum_q = accumulator_q
               + 26'(i_sin_low[0]) + (26'(i_sin_high[0]) <<< 6) + 26'(q_cos_low[0]) + (26'(q_cos_high[0]) <<< 6)
               + 26'(i_sin_low[1]) + (26'(i_sin_high[1]) <<< 6) + 26'(q_cos_low[1]) + (26'(q_cos_high[1]) <<< 6);

  // Hold elements 0 and 1 of a beam. The accumulator starts every beam at the rounding
  // constant, so the final sum needs no mux at its input and only drops six bits.
  dbf_clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (product_active && product_enabled),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
    end else if (product_second) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // Register the partial sum at the port, zero for a disabled beam
  dbf_clock_gate u_psum_gate (
    .clk         (core_clk),
    .enable      (product_active && product_second),
    .test_enable (scan_en),
    .gated_clk   (psum_clk)
  );

  always_ff @(posedge psum_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      psum_i <= '0;
      psum_q <= '0;
    end else begin
      psum_i <= product_enabled ? sum_i[25:6] : '0;
      psum_q <= product_enabled ? sum_q[25:6] : '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= product_active && product_second;
    end
  end

endmodule
