// Beam delay line

module dbf_delay_line #(
  parameter int BEAM       = 0,
  parameter int PSUM_CYCLE = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [4:0]  slot_cycle,
  input  logic [7:0]  read_base,
  input  logic [9:0]  mu,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic [9:0]  line_mu
);

  // Schedule in cycles after the beam's partial sums reach the spine
  localparam int SLOT_CYCLES = 18;
  localparam int START = PSUM_CYCLE + 2 * BEAM + SLOT_CYCLES;

  localparam logic [4:0] CAPTURE_CYCLE = 5'((START - 5) % SLOT_CYCLES);
  localparam logic [4:0] ARRIVAL_CYCLE = 5'(START % SLOT_CYCLES);
  localparam logic [4:0] FIRST_READ_CYCLE = 5'((START + 1) % SLOT_CYCLES);
  localparam logic [4:0] WRITE_CYCLE = 5'((START + 2) % SLOT_CYCLES);
  localparam logic [4:0] SECOND_READ_CYCLE = 5'((START + 3) % SLOT_CYCLES);
  localparam logic [4:0] THIRD_READ_CYCLE = 5'((START + 4) % SLOT_CYCLES);

  logic       capture;
  logic       step;
  logic       access_next;
  logic       line_enable;
  logic       line_write;
  logic [7:0] read_address;
  logic       address_clk;
  logic       mu_clk;

  assign capture = (slot_cycle == CAPTURE_CYCLE);
  assign step = (slot_cycle == WRITE_CYCLE) || (slot_cycle == SECOND_READ_CYCLE) || (slot_cycle == THIRD_READ_CYCLE);
  assign access_next = (slot_cycle == ARRIVAL_CYCLE) || (slot_cycle == FIRST_READ_CYCLE) || step;

  // Register the access of the next cycle
  // Order in the window: read age I+2, write, read ages I+1, I and I-1.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_enable <= 1'b0;
      line_write <= 1'b0;
    end else begin
      line_enable <= access_next;
      line_write <= (slot_cycle == FIRST_READ_CYCLE);
    end
  end

  // Take the read base and mu of this slot, then walk the read address
  // The tracker holds beam b's values from cycle b+1 of a slot to cycle b
  // of the next. Five cycles before the beam's partial sums arrive lies in
  // that span for PSUM_CYCLE 6 to 16, and mu is still held when the taps
  // are aligned. The base is the address of age I, so the window starts
  // two below it.
  dbf_clock_gate u_address_gate (
    .clk         (core_clk),
    .enable      (capture || step),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (capture) begin
      read_address <= read_base - 8'd2;
    end else begin
      read_address <= read_address + 8'd1;
    end
  end

  dbf_clock_gate u_mu_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (mu_clk)
  );

  always_ff @(posedge mu_clk) begin
    line_mu <= mu;
  end

  // Delay-line memory
  dbf_sram_1p_256x32 u_memory (
    .clk          (core_clk),
    .enable       (line_enable),
    .write_enable (line_write),
    .address      (line_write ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
