// Reset synchronizer

module dbf_reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert asynchronously, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Pass the reset pin straight through for scan
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
