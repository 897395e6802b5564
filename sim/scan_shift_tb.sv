// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real STROBE_DELAY = 30.0;
  localparam int CHECKED_BITS = 64;

  logic        core_clk;
  logic        rst_n;
  logic [3:0]  rx_clk;
  logic [3:0]  rx_frame;
  logic [7:0]  rx_data [4];
  wire  [1:0]  tx_clk;
  wire  [1:0]  tx_frame;
  wire  [11:0] tx_data [2];
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;

  integer input_lane [CHAINS];
  integer input_bit [CHAINS];
  integer output_lane [CHAINS];
  integer output_bit [CHAINS];
  integer length [CHAINS];
  integer delay [CHAINS];
  integer invert [CHAINS];
  integer traced [CHAINS];
  reg [8*16-1:0] chain_name [CHAINS];

  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  logic [MAX_CYCLES-1:0] unload_pattern [CHAINS];
  logic [MAX_CYCLES-1:0] unloaded [CHAINS];

  integer flop_errors [CHAINS];
  integer first_flop_error [CHAINS];
  integer shift_cycles;
  integer unload_cycles;
  integer failures;
  integer captured_unknown;
  reg [8*256-1:0] table_path;
  logic [31:0] seed;

  dbf_chip chip (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_frame  (rx_frame),
    .rx_data0  (rx_data[0]),
    .rx_data1  (rx_data[1]),
    .rx_data2  (rx_data[2]),
    .rx_data3  (rx_data[3]),
    .tx_clk    (tx_clk),
    .tx_frame  (tx_frame),
    .tx_data0  (tx_data[0]),
    .tx_data1  (tx_data[1]),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  `include "scan_probes.svh"

  // Run the shift clock
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = !core_clk;
  end

  // Step the pattern generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Compare every probed flop with the bit that its stage count puts there
  task automatic check_probes(input integer cycle, input logic unload);
    integer probe;
    integer chain;
    integer stage;
    logic expected;
    sample_probes();
    for (probe = 0; probe < PROBE_COUNT; probe = probe + 1) begin
      chain = probe_chain[probe];
      stage = probe_stage[probe];
      if (cycle >= stage) begin
        expected = unload ? unload_pattern[chain][cycle - stage] : pattern[chain][cycle - stage];
        if (probe_state[probe] !== (expected ^ probe_invert[probe][0])) begin
          if (flop_errors[chain] == 0) begin
            first_flop_error[chain] = probe;
          end
          flop_errors[chain] = flop_errors[chain] + 1;
        end
      end
    end
  endtask

  // Drive every scan input after the edge and strobe every scan output before the next
  task automatic shift_cycle(input integer cycle, input logic unload);
    integer chain;
    @(posedge core_clk);
    #(INPUT_DELAY);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      rx_data[input_lane[chain]][input_bit[chain]] = unload ? unload_pattern[chain][cycle] : pattern[chain][cycle];
    end
    #(STROBE_DELAY - INPUT_DELAY);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (unload) begin
        unloaded[chain][cycle] = tx_data[output_lane[chain]][output_bit[chain]];
      end else begin
        observed[chain][cycle] = tx_data[output_lane[chain]][output_bit[chain]];
      end
    end
    check_probes(cycle, unload);
  endtask

  // Count the bits at which a chain's output differs from its input shifted by a delay
  function automatic integer mismatches(input logic [MAX_CYCLES-1:0] sent, input logic [MAX_CYCLES-1:0] seen,
                                        input integer shift, input integer flip, input integer cycles);
    integer cycle;
    integer count;
    count = 0;
    for (cycle = shift; cycle < cycles; cycle = cycle + 1) begin
      if (seen[cycle] !== (sent[cycle - shift] ^ flip[0])) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Find the delay at which a chain shifts, for the report
  function automatic integer observed_delay(input logic [MAX_CYCLES-1:0] sent, input logic [MAX_CYCLES-1:0] seen,
                                            input integer cycles);
    integer shift;
    for (shift = 0; shift + CHECKED_BITS / 2 <= cycles; shift = shift + 1) begin
      if (mismatches(sent, seen, shift, 0, cycles) == 0 || mismatches(sent, seen, shift, 1, cycles) == 0) begin
        return shift;
      end
    end
    return -1;
  endfunction

  initial begin
    integer file;
    integer chain;
    integer cycle;
    integer fields;
    integer longest_delay;
    integer errors;
    integer found;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan_shift: FAIL, no +chains table given");
      $finish;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %0s", table_path);
      $finish;
    end
    longest_delay = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %s\n", found, input_lane[chain], input_bit[chain],
                       output_lane[chain], output_bit[chain], length[chain], delay[chain], invert[chain],
                       traced[chain], chain_name[chain]);
      if (fields != 10 || found != chain) begin
        $display("scan_shift: FAIL, line %0d of the chain table is unreadable", chain + 1);
        $finish;
      end
      if (delay[chain] > longest_delay) longest_delay = delay[chain];
    end
    $fclose(file);
    shift_cycles = longest_delay + CHECKED_BITS;
    unload_cycles = longest_delay + CHECKED_BITS;
    if (shift_cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, chains too long for the bench (%0d cycles)", shift_cycles);
      $finish;
    end

    // Read the probes of the chains with falling-edge flops
    load_probes();
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      flop_errors[chain] = 0;
      first_flop_error[chain] = -1;
    end
    $display("scan_shift: %0d flops probed on the chains with falling-edge flops", PROBE_COUNT);

    // Draw one pattern for the load and one for the unload of each chain
    seed = 32'h1234_5678;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
        seed = next_random(seed);
        pattern[chain][cycle] = seed[7];
        seed = next_random(seed);
        unload_pattern[chain][cycle] = seed[7];
      end
    end

    // Enter test mode with every lane clock idle
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    rx_clk = '0;
    rx_frame = '0;
    for (chain = 0; chain < 4; chain = chain + 1) begin
      rx_data[chain] = '0;
    end
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    repeat (4) @(posedge core_clk);
    #(INPUT_DELAY) rst_n = 1'b1;

    // Shift the load pattern through every chain
    $display("scan_shift: shifting %0d cycles at %0.1f ns", shift_cycles, PERIOD);
    for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
      shift_cycle(cycle, 1'b0);
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end

    // Capture once with scan_en low
    @(posedge core_clk);
    #(INPUT_DELAY) scan_en = 1'b0;
    @(posedge core_clk);
    #(INPUT_DELAY) scan_en = 1'b1;
    $display("scan_shift: capture cycle done at %0t", $time);

    // Unload the captured state while loading a second pattern
    for (cycle = 0; cycle < unload_cycles; cycle = cycle + 1) begin
      shift_cycle(cycle, 1'b1);
    end

    // Judge each chain
    failures = 0;
    captured_unknown = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!traced[chain]) begin
        found = observed_delay(pattern[chain], observed[chain], shift_cycles);
        $display("scan_shift: %0s FAIL, the netlist trace reports a fault, the outputs shift with delay %0d",
                 chain_name[chain], found);
        failures = failures + 1;
      end else begin
        errors = mismatches(pattern[chain], observed[chain], delay[chain], invert[chain], shift_cycles)
               + mismatches(unload_pattern[chain], unloaded[chain], delay[chain], invert[chain], unload_cycles);
        for (cycle = 0; cycle < delay[chain]; cycle = cycle + 1) begin
          if (unloaded[chain][cycle] !== 1'b0 && unloaded[chain][cycle] !== 1'b1) begin
            captured_unknown = captured_unknown + 1;
          end
        end
        if (errors == 0 && flop_errors[chain] == 0) begin
          $display("scan_shift: %0s pass, %0d flops, rx_data%0d[%0d] to tx_data%0d[%0d] in %0d cycles",
                   chain_name[chain], length[chain], input_lane[chain], input_bit[chain],
                   output_lane[chain], output_bit[chain], delay[chain]);
        end else if (errors == 0) begin
          $display("scan_shift: %0s FAIL, %0d flop states differ from their stage, the first at %0s",
                   chain_name[chain], flop_errors[chain], probe_name(first_flop_error[chain]));
          failures = failures + 1;
        end else begin
          found = observed_delay(pattern[chain], observed[chain], shift_cycles);
          $display("scan_shift: %0s FAIL, %0d bits differ at delay %0d, the outputs shift with delay %0d, %0d flop states differ",
                   chain_name[chain], errors, delay[chain], found, flop_errors[chain]);
          failures = failures + 1;
        end
      end
    end
    $display("scan_shift: %0d unknown bits unloaded after the capture cycle", captured_unknown);
    if (failures == 0) begin
      $display("scan_shift: PASS, all %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
