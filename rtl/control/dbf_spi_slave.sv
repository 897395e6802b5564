// SPI slave and core handshake

module dbf_spi_slave (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        write_strobe,
  output logic [14:0] write_address,
  output logic [31:0] write_data,
  output logic        read_strobe,
  output logic [14:0] read_address,
  input  logic        read_load,
  input  logic [31:0] read_value
);

  logic        spi_clk;
  logic        frame_clear_n;
  logic        chip_select_seen;
  logic [5:0]  bit_count;
  logic        read_frame;
  logic        miso_data;
  logic [45:0] shift_data;
  logic [45:0] shift_next;
  logic        write_complete;
  logic        write_clk;
  logic [46:0] write_hold;
  logic        write_toggle;
  logic        read_toggle;
  logic [31:0] read_hold;
  logic        read_hold_clk;
  logic        chip_select_sync;
  logic        write_toggle_sync;
  logic        read_toggle_sync;
  logic        write_toggle_seen;
  logic        read_toggle_seen;

  // Select the shift clock
  dbf_clock_mux u_clock_mux (
    .functional_clk (spi_sck),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (spi_clk)
  );

  // Clear the frame logic outside a frame and until the core has seen the bus idle
  assign frame_clear_n = test_mode ? rst_n : (rst_n & ~spi_cs_n & chip_select_seen);

  // Count received bits
  always_ff @(posedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count <= 6'd0;
    end else if (bit_count != 6'd63) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // Take the direction bit
  always_ff @(posedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      read_frame <= 1'b0;
    end else if (bit_count == 6'd0) begin
      read_frame <= spi_mosi;
    end
  end

  // Select the next shift register value
  // A read frame keeps its address from bit 16 until the data load at the end of the dummy byte.
  always_comb begin
    shift_next = {shift_data[44:0], spi_mosi};
    if (read_frame) begin
      if (bit_count == 6'd23) begin
        shift_next = {shift_data[45:32], read_hold};
      end else if (bit_count > 6'd23) begin
        shift_next = {shift_data[44:0], 1'b0};
      end else if (bit_count > 6'd15) begin
        shift_next = shift_data;
      end
    end
  end

  // Shift on the rising edge
  always_ff @(posedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      shift_data <= 46'd0;
    end else begin
      shift_data <= shift_next;
    end
  end

  // Drive read data on the falling edge
  always_ff @(negedge spi_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      miso_data <= 1'b0;
    end else begin
      miso_data <= read_frame & shift_data[31];
    end
  end

  // Force MISO low outside a frame
  assign spi_miso = miso_data & ~spi_cs_n;

  // Request a read at the end of the address
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
    end else if (read_frame && bit_count == 6'd15) begin
      read_toggle <= ~read_toggle;
    end
  end

  // Gate the write hold register
  assign write_complete = ~read_frame & (bit_count == 6'd47);

  dbf_clock_gate u_write_gate (
    .clk         (spi_clk),
    .enable      (write_complete),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Hold a completed write until the next one completes
  // Only rst_n clears the toggle, so raising spi_cs_n can neither lose nor repeat the write.
  // The hold has no reset, so that rst_n falling cannot change the tracker store's
  // write address while the core takes a write.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
    end else begin
      write_toggle <= ~write_toggle;
    end
  end

  always_ff @(posedge write_clk) begin
    write_hold <= {shift_data[45:0], spi_mosi};
  end

  assign write_address = write_hold[46:32];
  assign write_data = write_hold[31:0];
  assign read_address = shift_data[14:0];

  // Synchronize the requests and the chip select
  dbf_synchronizer #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_synchronizer (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  ({spi_cs_n, write_toggle, read_toggle}),
    .data_out ({chip_select_sync, write_toggle_sync, read_toggle_sync})
  );

  // Note the bus idle after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chip_select_seen <= 1'b0;
    end else if (chip_select_sync) begin
      chip_select_seen <= 1'b1;
    end
  end

  // Detect request toggles
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen <= read_toggle_sync;
    end
  end

  assign write_strobe = write_toggle_sync ^ write_toggle_seen;
  assign read_strobe = read_toggle_sync ^ read_toggle_seen;

  // Hold the read answer for the shift register
  dbf_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_hold <= 32'd0;
    end else begin
      read_hold <= read_value;
    end
  end

endmodule
