// Lane DDR capture

module dbf_lane_capture (
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic [7:0] rx_data,
  input  logic       rx_frame,
  output logic [7:0] rise_data,
  output logic       rise_frame,
  output logic [7:0] fall_data,
  output logic       fall_frame
);

  // Capture the even beats on the rising edge
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      rise_data <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data <= rx_data;
      rise_frame <= rx_frame;
    end
  end

  // Capture the odd beats on the falling edge
  always_ff @(negedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      fall_data <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data <= rx_data;
      fall_frame <= rx_frame;
    end
  end

endmodule
