// Beam phase broadcast

module dbf_broadcast #(
  parameter int NUM_BEAMS = 8
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic [4:0]                slot_cycle,
  input  logic [NUM_BEAMS*16-1:0]   beam_doppler,
  input  logic [NUM_BEAMS*16-1:0]   beam_steer_x,
  input  logic [NUM_BEAMS*16-1:0]   beam_steer_y,
  output logic                      bcast_valid,
  output logic [2:0]                bcast_beam,
  output logic [15:0]               bcast_doppler,
  output logic [15:0]               bcast_steer_x,
  output logic [15:0]               bcast_steer_y
);

  logic                 sample_beam;
  logic [2:0]           sampled_beam;
  logic [NUM_BEAMS-1:0] beam_select;
  logic [15:0]          selected_doppler;
  logic [15:0]          selected_steer_x;
  logic [15:0]          selected_steer_y;
  logic                 broadcast_clk;

  // Select beam b in cycle 2b+2
  // The tracker steps beam b at the end of cycle b, so this cycle always
  // sees the phases of the current slot.
  always_comb begin
    for (int b = 0; b < NUM_BEAMS; b++) begin
      beam_select[b] = (slot_cycle == 5'(2 * b + 2));
    end
  end

  assign sample_beam = |beam_select;
  assign sampled_beam = 3'(slot_cycle[4:1] - 4'd1);

  always_comb begin
    selected_doppler = '0;
    selected_steer_x = '0;
    selected_steer_y = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      selected_doppler = selected_doppler | ({16{beam_select[b]}} & beam_doppler[16*b +: 16]);
      selected_steer_x = selected_steer_x | ({16{beam_select[b]}} & beam_steer_x[16*b +: 16]);
      selected_steer_y = selected_steer_y | ({16{beam_select[b]}} & beam_steer_y[16*b +: 16]);
    end
  end

  // Mark the broadcast cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bcast_valid <= 1'b0;
      bcast_beam <= '0;
    end else begin
      bcast_valid <= sample_beam;
      if (sample_beam) begin
        bcast_beam <= sampled_beam;
      end
    end
  end

  // Register the phases
  dbf_clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (sample_beam),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bcast_doppler <= selected_doppler;
    bcast_steer_x <= selected_steer_x;
    bcast_steer_y <= selected_steer_y;
  end

endmodule
