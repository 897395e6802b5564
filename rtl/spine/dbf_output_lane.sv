// Output lane

module dbf_output_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        lane_run,
  input  logic        divider_run,
  input  logic        lane_active,
  input  logic        word_load,
  input  logic [12:0] next_word,
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [11:0] tx_data
);

  logic [12:0] transport;
  logic        divided;
  logic        lane_released;
  logic        lane_clear_n;
  logic        lane_clk;

  // Bring the next word to the pads
  always_ff @(posedge core_clk) begin
    if (!lane_run) begin
      transport <= '0;
    end else if (word_load) begin
      transport <= next_word;
    end
  end

  // Divide core_clk by 2
  // The divider runs for two edges after lane_run falls and then stops
  // low, so tx_clk stays high in reset and no phase is cut short.
  always_ff @(posedge core_clk) begin
    if (divider_run) begin
      divided <= !divided;
    end else begin
      divided <= 1'b0;
    end
  end

  assign tx_clk = !divided;

  // Clear the lane registers once the divider has stopped
  // In operation they already hold the idle word by then. The clear sets
  // them to idle after power-up, and in test_mode it follows the reset pin.
  always_ff @(posedge core_clk) begin
    lane_released <= lane_active;
  end

  assign lane_clear_n = test_mode ? core_rst_n : lane_released;

  // Clock the lane registers from the divided clock
  dbf_clock_mux u_lane_clock_mux (
    .functional_clk (divided),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge lane_clear_n) begin
    if (!lane_clear_n) begin
      tx_frame <= 1'b0;
      tx_data <= '0;
    end else if (!lane_run) begin
      tx_frame <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_frame <= transport[12];
      tx_data <= transport[11:0];
    end
  end

endmodule
