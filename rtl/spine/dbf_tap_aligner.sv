// Interpolator tap alignment

module dbf_tap_aligner #(
  parameter int NUM_BEAMS  = 8,
  parameter int PSUM_CYCLE = 10
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [4:0]              slot_cycle,
  input  logic [NUM_BEAMS*32-1:0] line_data,
  input  logic [NUM_BEAMS*10-1:0] line_mu,
  output logic                    select_q,
  output logic [31:0]             tap0,
  output logic [31:0]             tap1,
  output logic [31:0]             tap2,
  output logic [31:0]             tap3,
  output logic [9:0]              tap_mu
);

  // A beam's taps leave its line 3 (age I+2), 5 (I+1), 6 (I) and 7 (I-1)
  // cycles after its partial sums reach the spine. Beams follow every two
  // cycles, so three lines can deliver in one cycle.
  localparam int SLOT_CYCLES = 18;
  localparam logic ODD_PHASE = 1'(PSUM_CYCLE % 2 == 0);

  logic [NUM_BEAMS-1:0] oldest_select;
  logic [NUM_BEAMS-1:0] middle_select;
  logic [NUM_BEAMS-1:0] newest_select;
  logic [31:0]          oldest_word;
  logic [31:0]          middle_word;
  logic [31:0]          newest_word;
  logic [9:0]           newest_mu;
  logic                 odd_cycle;
  logic                 tap_clk;
  logic [31:0]          oldest_first;
  logic [31:0]          oldest_second;
  logic [31:0]          middle;
  logic [31:0]          middle_delayed;

  // Select one line per tap position a cycle ahead
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      oldest_select <= '0;
      middle_select <= '0;
      newest_select <= '0;
    end else begin
      for (int b = 0; b < NUM_BEAMS; b++) begin
        oldest_select[b] <= (slot_cycle == 5'((PSUM_CYCLE + 2 * b + 2) % SLOT_CYCLES));
        middle_select[b] <= (slot_cycle == 5'((PSUM_CYCLE + 2 * b + 4) % SLOT_CYCLES)) || (slot_cycle == 5'((PSUM_CYCLE + 2 * b + 5) % SLOT_CYCLES));
        newest_select[b] <= (slot_cycle == 5'((PSUM_CYCLE + 2 * b + 6) % SLOT_CYCLES));
      end
    end
  end

  always_comb begin
    oldest_word = '0;
    middle_word = '0;
    newest_word = '0;
    newest_mu = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      oldest_word = oldest_word | ({32{oldest_select[b]}} & line_data[32*b +: 32]);
      middle_word = middle_word | ({32{middle_select[b]}} & line_data[32*b +: 32]);
      newest_word = newest_word | ({32{newest_select[b]}} & line_data[32*b +: 32]);
      newest_mu = newest_mu | ({10{newest_select[b]}} & line_mu[10*b +: 10]);
    end
  end

  // Count odd cycles from the arrival of beam 0
  // The taps load in an odd cycle, the I half enters the interpolator in
  // the next cycle and the Q half in the cycle after.
  assign odd_cycle = (slot_cycle[0] == ODD_PHASE);

  // Drive the I/Q select from its own flop, since it fans out to 64 muxes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= !odd_cycle;
    end
  end

  // Delay the I+1 and I taps to the load cycle
  always_ff @(posedge core_clk) begin
    middle <= middle_word;
    middle_delayed <= middle;
  end

  dbf_clock_gate u_tap_gate (
    .clk         (core_clk),
    .enable      (odd_cycle),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Hold the I+2 tap for four cycles and load the four taps together
  always_ff @(posedge tap_clk) begin
    oldest_first <= oldest_word;
    oldest_second <= oldest_first;
    tap3 <= oldest_second;
    tap2 <= middle_delayed;
    tap1 <= middle;
    tap0 <= newest_word;
    tap_mu <= newest_mu;
  end

endmodule
