// Black boxes for the proof: the Kalman engine's clock gates and memory are taken as given
(* blackbox *)
module dbf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule

(* blackbox *)
module dbf_sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);
endmodule
