// Beam adder

module dbf_beam_adder (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic [3:0]  psum_valid,
  input  logic [79:0] psum_i,
  input  logic [79:0] psum_q,
  output logic [31:0] beam_sample
);

  logic [3:0]         port_clk;
  logic [3:0][19:0]   port_i;
  logic [3:0][19:0]   port_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  // Register each slice's partial sums at the port
  for (genvar s = 0; s < 4; s++) begin : g_port
    dbf_clock_gate u_port_gate (
      .clk         (core_clk),
      .enable      (psum_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (port_clk[s])
    );

    always_ff @(posedge port_clk[s]) begin
      port_i[s] <= psum_i[20*s +: 20];
      port_q[s] <= psum_q[20*s +: 20];
    end
  end

  // Add the four slices and scale to 16 bits
  assign sum_i = 22'(signed'(port_i[0])) + 22'(signed'(port_i[1])) + 22'(signed'(port_i[2])) + 22'(signed'(port_i[3])) + 22'sd32;
  assign sum_q = 22'(signed'(port_q[0])) + 22'(signed'(port_q[1])) + 22'(signed'(port_q[2])) + 22'(signed'(port_q[3])) + 22'sd32;

  always_ff @(posedge core_clk) begin
    beam_sample <= {16'(sum_i >>> 6), 16'(sum_q >>> 6)};
  end

endmodule
