// Tracker per-sample step as frozen (commit c736e19, unchanged to commit 97c78ef)
// Kept only as the reference of the equivalence proof in tracker_step.ys; not part of the design.


module dbf_tracker_step_frozen (
  input  logic [3:0][31:0] value,
  input  logic [3:0][23:0] rate,
  input  logic             run,
  input  logic [7:0]       write_pointer,
  output logic [3:0][31:0] next_value,
  output logic [7:0]       read_base,
  output logic [9:0]       mu,
  output logic             delay_limit
);

  logic [23:0] delay_rate;
  logic [24:0] fraction_sum;
  logic [7:0]  integer_part;
  logic        integer_up;
  logic        integer_down;
  logic        high_same;
  logic        high_up;
  logic        low_same;
  logic        low_down;
  logic [7:0]  base_same;
  logic [7:0]  base_up;
  logic [7:0]  base_down;
  logic [7:0]  integer_next;
  logic [7:0]  base_next;
  logic        delay_low;
  logic        delay_high;

  // Add the delay rate below the integer part
  assign delay_rate = run ? rate[0] : 24'd0;
  assign fraction_sum = {1'b0, value[0][23:0]} + {1'b0, delay_rate};

  // Prepare each outcome for the integer part
  // The rate moves the integer part by -1, 0 or +1. Its limits and read bases are formed for
  // all three beside the carry chain, and the carry out of bit 23 only selects one of them.
  assign integer_part = value[0][31:24];
  assign integer_up = fraction_sum[24] & ~delay_rate[23];
  assign integer_down = ~fraction_sum[24] & delay_rate[23];
  assign high_same = integer_part == 8'hFF;
  assign high_up = integer_part[7:1] == 7'h7F;
  assign low_same = integer_part == 8'h00;
  assign low_down = integer_part[7:1] == 7'h00;
  assign base_same = write_pointer - integer_part;
  assign base_up = write_pointer - integer_part - 8'd1;
  assign base_down = write_pointer - integer_part + 8'd1;

  // Select the outcome
  always_comb begin
    if (integer_up) begin
      integer_next = integer_part + 8'd1;
      base_next = base_up;
      delay_high = high_up;
      delay_low = 1'b0;
    end else if (integer_down) begin
      integer_next = integer_part - 8'd1;
      base_next = base_down;
      delay_high = 1'b0;
      delay_low = low_down;
    end else begin
      integer_next = integer_part;
      base_next = base_same;
      delay_high = high_same;
      delay_low = low_same;
    end
  end

  assign delay_limit = delay_low | delay_high;

  // Clamp the delay and split it
  always_comb begin
    if (delay_high) begin
      next_value[0] = 32'hFEFF_FFFF;
      read_base = write_pointer + 8'd2;
      mu = 10'h3FF;
    end else if (delay_low) begin
      next_value[0] = 32'h0100_0000;
      read_base = write_pointer - 8'd1;
      mu = 10'h000;
    end else begin
      next_value[0] = {integer_next, fraction_sum[23:0]};
      read_base = base_next;
      mu = fraction_sum[23:14];
    end
  end

  // Advance the phases
  for (genvar p = 1; p < 4; p++) begin : g_phase
    logic [23:0] phase_rate;

    assign phase_rate = run ? rate[p] : 24'd0;
    assign next_value[p] = {value[p][31:4] + {{4{phase_rate[23]}}, phase_rate}, value[p][3:0]};
  end

endmodule
