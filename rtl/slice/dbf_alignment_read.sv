// Alignment buffer read and sample registers

module dbf_alignment_read (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic [5:0]       frame_sample,
  input  logic [5:0]       read_offset,
  input  logic             lane_valid,
  output logic             read_enable,
  output logic [7:0]       read_address,
  input  logic [23:0]      read_element,
  input  logic             operand_load,
  input  logic             operand_second,
  output logic [1:0][11:0] operand_i,
  output logic [1:0][11:0] operand_q
);

  logic [5:0]       read_base;
  logic [5:0]       read_sample;
  logic [1:0]       read_step;
  logic             read_busy;
  logic [1:0]       issued_element;
  logic [1:0]       pending_element;
  logic             pending_valid;
  logic [1:0]       arriving_element;
  logic             arriving_valid;
  logic [23:0]      element_word;
  logic [3:0][11:0] sample_i;
  logic [3:0][11:0] sample_q;
  logic             operand_clk;

  // Form the block sample of this slot
  assign read_base = frame_sample - read_offset;

  // Read the four elements in cycles 2 to 5
  assign read_enable = frame_start || read_busy;
  assign issued_element = frame_start ? 2'd0 : read_step;
  assign read_address = frame_start ? {read_base, 2'd0} : {read_sample, read_step};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_sample <= '0;
      read_step <= '0;
      read_busy <= 1'b0;
    end else if (frame_start) begin
      read_sample <= read_base;
      read_step <= 2'd1;
      read_busy <= 1'b1;
    end else if (read_busy) begin
      read_step <= read_step + 2'd1;
      read_busy <= read_step != 2'd3;
    end
  end

  // Follow the two-cycle read latency
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
      pending_element <= '0;
      arriving_valid <= 1'b0;
      arriving_element <= '0;
    end else begin
      pending_valid <= read_enable;
      pending_element <= issued_element;
      arriving_valid <= pending_valid;
      arriving_element <= pending_element;
    end
  end

  // Take the samples of a lane that is not locked as zero
  assign element_word = lane_valid ? read_element : '0;

  for (genvar e = 0; e < 4; e++) begin : g_element
    logic        sample_clk;
    logic [11:0] element_i;
    logic [11:0] element_q;

    dbf_clock_gate u_sample_gate (
      .clk         (core_clk),
      .enable      (arriving_valid && arriving_element == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      element_i <= element_word[23:12];
      element_q <= element_word[11:0];
    end

    assign sample_i[e] = element_i;
    assign sample_q[e] = element_q;
  end

  // Present elements 0 and 1 or 2 and 3 to the multipliers
  dbf_clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_operand
    logic [1:0]  element_number;
    logic        element_arriving;
    logic [11:0] selected_i;
    logic [11:0] selected_q;

    assign element_number = {operand_second, 1'(k)};
    assign element_arriving = arriving_valid && arriving_element == element_number;

    // Take element 3 of beam 0 straight from the buffer, since it arrives in the same cycle
    assign selected_i = element_arriving ? element_word[23:12] : sample_i[element_number];
    assign selected_q = element_arriving ? element_word[11:0] : sample_q[element_number];

    always_ff @(posedge operand_clk) begin
      operand_i[k] <= selected_i;
      operand_q[k] <= selected_q;
    end
  end

endmodule
