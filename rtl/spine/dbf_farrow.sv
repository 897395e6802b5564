// Farrow interpolator

module dbf_farrow (
  input  logic        core_clk,
  input  logic        select_q,
  input  logic [31:0] tap0,
  input  logic [31:0] tap1,
  input  logic [31:0] tap2,
  input  logic [31:0] tap3,
  input  logic [9:0]  mu,
  output logic [11:0] result
);

  logic signed [15:0] x0;
  logic signed [15:0] x1;
  logic signed [15:0] x2;
  logic signed [15:0] x3;

  // Pick the I or Q half of each tap
  assign x0 = select_q ? tap0[15:0] : tap0[31:16];
  assign x1 = select_q ? tap1[15:0] : tap1[31:16];
  assign x2 = select_q ? tap2[15:0] : tap2[31:16];
  assign x3 = select_q ? tap3[15:0] : tap3[31:16];

  // Form the tap differences
  logic signed [16:0] outer_difference;
  logic signed [16:0] inner_difference;
  logic signed [17:0] curvature;
  logic signed [15:0] center_1;
  logic        [9:0]  mu_1;

  always_ff @(posedge core_clk) begin
    outer_difference <= 17'(x3) - 17'(x0);
    inner_difference <= 17'(x1) - 17'(x2);
    curvature <= 18'(x0) + 18'(x2) - (18'(x1) <<< 1);
    center_1 <= x1;
    mu_1 <= mu;
  end

  // Form d3 and d2
  logic signed [18:0] d3_2;
  logic signed [19:0] d2_2;
  logic signed [16:0] inner_difference_2;
  logic signed [15:0] center_2;
  logic        [9:0]  mu_2;

  always_ff @(posedge core_clk) begin
    d3_2 <= 19'(outer_difference) + 19'(inner_difference) + (19'(inner_difference) <<< 1);
    d2_2 <= 20'(curvature) + (20'(curvature) <<< 1);
    inner_difference_2 <= inner_difference;
    center_2 <= center_1;
    mu_2 <= mu_1;
  end

  // Multiply d3 by mu, and form d1 = -(d3 + d2 + 6 * (x1 - x2))
  // Each product by mu is taken as two 5-bit halves and the halves are
  // added in the next stage, which keeps either stage within one cycle.
  logic signed [24:0] d3_low_3;
  logic signed [24:0] d3_high_3;
  logic signed [19:0] d2_3;
  logic signed [19:0] d1_3;
  logic signed [15:0] center_3;
  logic        [9:0]  mu_3;
  logic signed [5:0]  mu_low_2;
  logic signed [5:0]  mu_high_2;

  assign mu_low_2 = {1'b0, mu_2[4:0]};
  assign mu_high_2 = {1'b0, mu_2[9:5]};

  always_ff @(posedge core_clk) begin
    d3_low_3 <= d3_2 * mu_low_2;
    d3_high_3 <= d3_2 * mu_high_2;
    d2_3 <= d2_2;
    d1_3 <= -(d3_2 + d2_2 + (20'(inner_difference_2) <<< 2) + (20'(inner_difference_2) <<< 1));
    center_3 <= center_2;
    mu_3 <= mu_2;
  end

  // Add h2 = d2 + ((d3 * mu) >>> 10)
  logic signed [30:0] h2_sum;
  logic signed [20:0] h2_4;
  logic signed [19:0] d1_4;
  logic signed [15:0] center_4;
  logic        [9:0]  mu_4;

  assign h2_sum = 31'(d3_low_3) + (31'(d3_high_3) <<< 5) + (31'(d2_3) <<< 10);

  always_ff @(posedge core_clk) begin
    h2_4 <= 21'(h2_sum >>> 10);
    d1_4 <= d1_3;
    center_4 <= center_3;
    mu_4 <= mu_3;
  end

  // Multiply h2 by mu
  logic signed [26:0] h2_low_5;
  logic signed [26:0] h2_high_5;
  logic signed [19:0] d1_5;
  logic signed [15:0] center_5;
  logic        [9:0]  mu_5;
  logic signed [5:0]  mu_low_4;
  logic signed [5:0]  mu_high_4;

  assign mu_low_4 = {1'b0, mu_4[4:0]};
  assign mu_high_4 = {1'b0, mu_4[9:5]};

  always_ff @(posedge core_clk) begin
    h2_low_5 <= h2_4 * mu_low_4;
    h2_high_5 <= h2_4 * mu_high_4;
    d1_5 <= d1_4;
    center_5 <= center_4;
    mu_5 <= mu_4;
  end

  // Add h1 = d1 + ((h2 * mu) >>> 10)
  logic signed [31:0] h1_sum;
  logic signed [20:0] h1_6;
  logic signed [15:0] center_6;
  logic        [9:0]  mu_6;

  assign h1_sum = 32'(h2_low_5) + (32'(h2_high_5) <<< 5) + (32'(d1_5) <<< 10);

  always_ff @(posedge core_clk) begin
    h1_6 <= 21'(h1_sum >>> 10);
    center_6 <= center_5;
    mu_6 <= mu_5;
  end

  // Multiply h1 by mu
  logic signed [26:0] h1_low_7;
  logic signed [26:0] h1_high_7;
  logic signed [15:0] center_7;
  logic signed [5:0]  mu_low_6;
  logic signed [5:0]  mu_high_6;

  assign mu_low_6 = {1'b0, mu_6[4:0]};
  assign mu_high_6 = {1'b0, mu_6[9:5]};

  always_ff @(posedge core_clk) begin
    h1_low_7 <= h1_6 * mu_low_6;
    h1_high_7 <= h1_6 * mu_high_6;
    center_7 <= center_6;
  end

  // Add h0 = (h1 * mu) >>> 10
  logic signed [31:0] h0_sum;
  logic signed [20:0] h0_8;
  logic signed [15:0] center_8;

  assign h0_sum = 32'(h1_low_7) + (32'(h1_high_7) <<< 5);

  always_ff @(posedge core_clk) begin
    h0_8 <= 21'(h0_sum >>> 10);
    center_8 <= center_7;
  end

  // Multiply h0 by 10923 in two parts (0xAB and 0x2A00)
  logic signed [29:0] sixth_low_9;
  logic signed [27:0] sixth_high_9;
  logic signed [15:0] center_9;

  always_ff @(posedge core_clk) begin
    sixth_low_9 <= h0_8 * 30'sd171;
    sixth_high_9 <= h0_8 * 28'sd42;
    center_9 <= center_8;
  end

  // Add x1 and both roundings
  // The sum is (x1 + 8) * 2^16 + h0 * 10923 + 32768, so one shift by 20
  // gives (y + 8) >>> 4 exactly.
  logic signed [35:0] scaled_sum;
  logic signed [15:0] rounded_10;

  assign scaled_sum = 36'(sixth_low_9) + (36'(sixth_high_9) <<< 8) + (36'(center_9) <<< 16) + 36'sd557056;

  always_ff @(posedge core_clk) begin
    rounded_10 <= 16'(scaled_sum >>> 20);
  end

  // Clamp to 12 bits
  always_ff @(posedge core_clk) begin
    if (rounded_10 > 16'sd2047) begin
      result <= 12'h7ff;
    end else if (rounded_10 < -16'sd2048) begin
      result <= 12'h800;
    end else begin
      result <= rounded_10[11:0];
    end
  end

endmodule
