// Lane deserializer and buffer write

module dbf_lane_deserializer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [7:0]  rise_data,
  input  logic        rise_frame,
  input  logic [7:0]  fall_data,
  input  logic        fall_frame,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [23:0] write_element,
  output logic [5:0]  write_position_gray,
  output logic        started
);

  localparam logic [2:0] PAIR_IDLE = 3'd6;

  logic [2:0]  pair_count;
  logic [2:0]  pair_index;
  logic [15:0] previous_pair;
  logic [5:0]  sample_number;
  logic        block_marker;
  logic        element_ready;
  logic [1:0]  element_number;
  logic [23:0] element_word;
  logic [5:0]  written_sample;

  // Restart the pair count on every rising-beat frame bit
  assign pair_index = rise_frame ? 3'd0 : pair_count;
  assign block_marker = rise_frame && fall_frame;

  // Assemble one element from one and a half beat pairs
  always_comb begin
    element_ready = 1'b0;
    element_number = 2'd0;
    element_word = {previous_pair, rise_data};
    case (pair_index)
      3'd1: begin
        element_ready = 1'b1;
        element_number = 2'd0;
      end
      3'd2: begin
        element_ready = 1'b1;
        element_number = 2'd1;
        element_word = {previous_pair[7:0], rise_data, fall_data};
      end
      3'd4: begin
        element_ready = 1'b1;
        element_number = 2'd2;
      end
      3'd5: begin
        element_ready = 1'b1;
        element_number = 2'd3;
        element_word = {previous_pair[7:0], rise_data, fall_data};
      end
      default: begin
        element_ready = 1'b0;
      end
    endcase
  end

  // Count beat pairs and block samples
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      pair_count <= PAIR_IDLE;
      previous_pair <= '0;
      sample_number <= '0;
      started <= 1'b0;
    end else begin
      previous_pair <= {rise_data, fall_data};
      if (pair_index != PAIR_IDLE) begin
        pair_count <= pair_index + 3'd1;
      end
      if (block_marker) begin
        sample_number <= '0;
        started <= 1'b1;
      end else if (rise_frame && pair_count == PAIR_IDLE) begin
        sample_number <= sample_number + 6'd1;
      end
    end
  end

  // Register the buffer write
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_element <= '0;
    end else begin
      write_enable <= started && element_ready;
      write_address <= {sample_number, element_number};
      write_element <= element_word;
    end
  end

  // Move the write position when the last element reaches the macro
  assign written_sample = write_address[7:2];

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_position_gray <= '0;
    end else if (write_enable && write_address[1:0] == 2'd3) begin
      write_position_gray <= written_sample ^ (written_sample >> 1);
    end
  end

endmodule
