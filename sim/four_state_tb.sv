// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.2338;
  localparam real RX_PERIOD = 21.7014;
  localparam real RESET_LENGTH = 200.0;
  localparam real MINIMUM_RESET = 100.0;
  localparam int RUN_SLOTS = 32;
  localparam int SLOT_CYCLES = 18;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk;
  logic        rst_n;
  logic [3:0]  rx_clk;
  logic [3:0]  rx_frame;
  logic [7:0]  rx_data0;
  logic [7:0]  rx_data1;
  logic [7:0]  rx_data2;
  logic [7:0]  rx_data3;
  wire  [1:0]  tx_clk;
  wire  [1:0]  tx_frame;
  wire  [11:0] tx_data0;
  wire  [11:0] tx_data1;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;

  logic   checking;
  integer output_errors;
  integer control_errors;
  integer word_errors;
  integer headers [2];
  integer data_words [2];
  integer unknown_data_words [2];
  real    last_unknown_data [2];

  dbf_chip chip (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_frame  (rx_frame),
    .rx_data0  (rx_data0),
    .rx_data1  (rx_data1),
    .rx_data2  (rx_data2),
    .rx_data3  (rx_data3),
    .tx_clk    (tx_clk),
    .tx_frame  (tx_frame),
    .tx_data0  (tx_data0),
    .tx_data1  (tx_data1),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  `include "four_state_probes.svh"

  // Run core_clk and the four lane clocks, each lane at its own phase
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      rx_clk[lane] = 1'b0;
      #(1.3 + 4.1 * lane);
      forever #(RX_PERIOD / 2.0) rx_clk[lane] = !rx_clk[lane];
    end
  end

  // Count the unknown flops of each group
  task automatic report_group(input [8*64-1:0] name, input integer first, input integer last);
    integer index;
    integer unknown;
    unknown = 0;
    for (index = first; index <= last; index = index + 1) begin
      if (flop_state[index] !== 1'b0 && flop_state[index] !== 1'b1) unknown = unknown + 1;
    end
    if (unknown > 0) $display("four_state:   %0s: %0d of %0d unknown", name, unknown, last - first + 1);
  endtask

  task automatic report_unknown_flops(input [8*32-1:0] moment);
    integer index;
    integer unknown;
    unknown = 0;
    for (index = 0; index < FLOP_COUNT; index = index + 1) begin
      if (flop_state[index] !== 1'b0 && flop_state[index] !== 1'b1) unknown = unknown + 1;
    end
    $display("four_state: %0d of %0d flops unknown %0s", unknown, FLOP_COUNT, moment);
    report_groups();
  endtask

  // Hold the control outputs known
  // The interface defines every output after reset: tx_clk high in reset and
  // toggling after, tx_frame low in idle words and high with each header,
  // spi_miso low while spi_cs_n is high. tx_data is zero in idle words and
  // carries the header, both control, but in data words it carries beam
  // samples, and taps older than the samples written since reset read delay-line
  // words that were never written. Data words are therefore counted, not judged.
  always @(negedge core_clk) begin
    if (checking) begin
      if (^{tx_clk, tx_frame, spi_miso} === 1'bx) begin
        output_errors = output_errors + 1;
        if (output_errors <= REPORT_LIMIT) begin
          $display("four_state: FAIL at %0t, tx_clk %b tx_frame %b spi_miso %b", $time, tx_clk, tx_frame, spi_miso);
        end
      end
      if (^control_state === 1'bx) begin
        control_errors = control_errors + 1;
        if (control_errors == 1) report_unknown_control();
      end
    end
  end

  // Name the first unknown control flops
  task automatic report_unknown_control;
    integer unknown;
    unknown = 0;
    for (integer index = 0; index < CONTROL_COUNT; index = index + 1) begin
      if (control_state[index] !== 1'b0 && control_state[index] !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= REPORT_LIMIT) begin
          $display("four_state: FAIL at %0t, control flop %0s is %b", $time, control_name(index), control_state[index]);
        end
      end
    end
    $display("four_state: %0d control flops unknown at %0t", unknown, $time);
  endtask

  // Judge each output word in the middle of its tx_clk period
  task automatic check_word(input integer lane, input logic frame, input logic [11:0] data);
    if (frame === 1'b1) begin
      headers[lane] = headers[lane] + 1;
      data_words[lane] = 0;
    end else if (headers[lane] > 0) begin
      data_words[lane] = data_words[lane] + 1;
    end
    if (frame === 1'b1 || headers[lane] == 0 || data_words[lane] > 8) begin
      if (^data === 1'bx) begin
        word_errors = word_errors + 1;
        if (word_errors <= REPORT_LIMIT) begin
          $display("four_state: FAIL at %0t, lane %0d %0s word tx_data %b", $time, lane,
                   frame === 1'b1 ? "header" : "idle", data);
        end
      end
    end else if (^data === 1'bx) begin
      unknown_data_words[lane] = unknown_data_words[lane] + 1;
      last_unknown_data[lane] = $realtime;
    end
  endtask

  always @(posedge tx_clk[0]) if (checking) check_word(0, tx_frame[0], tx_data0);
  always @(posedge tx_clk[1]) if (checking) check_word(1, tx_frame[1], tx_data1);

  initial begin
    checking = 1'b0;
    output_errors = 0;
    control_errors = 0;
    word_errors = 0;
    for (integer lane = 0; lane < 2; lane = lane + 1) begin
      headers[lane] = 0;
      data_words[lane] = 0;
      unknown_data_words[lane] = 0;
      last_unknown_data[lane] = 0.0;
    end

    // Hold the chip in reset with idle lanes and SPI
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    rx_frame = '0;
    rx_data0 = '0;
    rx_data1 = '0;
    rx_data2 = '0;
    rx_data3 = '0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    $display("four_state: %0d flops, %0d of them control state", FLOP_COUNT, CONTROL_COUNT);

    // Judge from the minimum reset length on, since the reset itself sets the outputs
    #(MINIMUM_RESET);
    checking = 1'b1;
    $display("four_state: checking from %0t", $time);
    #(RESET_LENGTH - MINIMUM_RESET);

    // Release the reset between core_clk edges
    @(negedge core_clk);
    rst_n = 1'b1;
    $display("four_state: rst_n released at %0t", $time);
    report_unknown_flops("at the release");

    // Run the slots and report
    for (integer slot = 0; slot < RUN_SLOTS; slot = slot + 1) begin
      repeat (SLOT_CYCLES) @(posedge core_clk);
      if (slot % 8 == 7) begin
        $display("four_state: %0d slots run", slot + 1);
        $fflush();
      end
    end
    @(negedge core_clk);
    checking = 1'b0;
    report_unknown_flops("at the end");
    $display("four_state: lane locks %b%b%b%b", chip.u_slice3.stat_lane_locked, chip.u_slice2.stat_lane_locked,
             chip.u_slice1.stat_lane_locked, chip.u_slice0.stat_lane_locked);
    for (integer lane = 0; lane < 2; lane = lane + 1) begin
      $display("four_state: lane %0d sent %0d headers, %0d data words unknown, the last at %0.1f ns", lane,
               headers[lane], unknown_data_words[lane], last_unknown_data[lane]);
      if (headers[lane] == 0) begin
        $display("four_state: FAIL, lane %0d sent no header", lane);
        word_errors = word_errors + 1;
      end
    end
    if (output_errors + control_errors + word_errors == 0) begin
      $display("four_state: PASS, control outputs and control state known from the minimum reset length on");
    end else begin
      $display("four_state: FAIL, %0d output, %0d control state and %0d word failures", output_errors,
               control_errors, word_errors);
    end
    $finish;
  end

endmodule
