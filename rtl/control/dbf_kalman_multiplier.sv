// Sequential radix-4 Booth multiplier

module dbf_kalman_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] multiplicand,
  input  logic [17:0] multiplier,
  output logic [33:0] scaled_product
);

  // The product register holds the partial sum above the multiplier bits still to be
  // recoded. Each of the nine iterations adds one Booth digit times the multiplicand and
  // shifts the whole register right by two, so the product is ready ten cycles after start.
  // Only the product shifted right by 16 bits leaves the module.
  logic        multiplier_clk;
  logic [3:0]  remaining;
  logic [33:0] partial;
  logic [17:0] low;
  logic        guard;
  logic [2:0]  digit;
  logic [33:0] multiple;
  logic        negate;
  logic [33:0] sum;

  // Clock the register only while a product is formed
  dbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | (remaining != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  // Recode the next digit
  assign digit = {low[1:0], guard};

  always_comb begin
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: multiple = {{2{multiplicand[31]}}, multiplicand};
      3'b011, 3'b100: multiple = {multiplicand[31], multiplicand, 1'b0};
      default: multiple = 34'd0;
    endcase
  end

  assign negate = digit[2] & ~(digit[1] & digit[0]);

  // Add the digit multiple
  // The carry-in enters as an extra low bit, so that the sum maps to one two-operand adder.
  assign sum = 34'(({partial, 1'b1} + {multiple ^ {34{negate}}, negate}) >> 1);

  // Load or iterate
  always_ff @(posedge multiplier_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 4'd0;
      partial <= 34'd0;
      low <= 18'd0;
      guard <= 1'b0;
    end else if (start) begin
      remaining <= 4'd9;
      partial <= 34'd0;
      low <= multiplier;
      guard <= 1'b0;
    end else begin
      remaining <= remaining - 4'd1;
      partial <= {{2{sum[33]}}, sum[33:2]};
      low <= {sum[1:0], low[17:2]};
      guard <= low[1];
    end
  end

  assign scaled_product = {partial[31:0], low[17:16]};

endmodule
