// Rajang-DBF slice port testbench

`timescale 1ns/1ps

module dbf_slice_tb;

  localparam int SLOT_CYCLES = 18;
  localparam int NUM_BEAMS = 8;
  // Beam b is broadcast in slot cycle 2b+3 and its partial sum leaves in 2b+10
  localparam int PSUM_LATENCY = 7;
  localparam int SLOTS = 12;

  real         period;
  logic        core_clk;
  logic        rx_clk;
  logic        rst_n;
  logic        frame_start;
  logic [5:0]  frame_sample;
  logic        bcast_valid;
  logic [2:0]  bcast_beam;
  logic [15:0] bcast_doppler;
  logic [15:0] bcast_steer_x;
  logic [15:0] bcast_steer_y;
  logic        psum_valid;
  logic [19:0] psum_i;
  logic [19:0] psum_q;
  logic        stat_lane_locked;
  logic        stat_align_error;
  logic [5:0]  stat_write_position;
  logic [1:0]  scan_out;

  int          errors;
  int          seed;
  int          beams_sent;
  int          sums_seen;
  bit          in_reset;
  bit          checking;
  logic [PSUM_LATENCY:1] sent;

  dbf_slice dut (
    .core_clk            (core_clk),
    .rx_clk              (rx_clk),
    .rst_n               (rst_n),
    .rx_data             (8'd0),
    .rx_frame            (1'b0),
    .frame_start         (frame_start),
    .frame_sample        (frame_sample),
    .bcast_valid         (bcast_valid),
    .bcast_beam          (bcast_beam),
    .bcast_doppler       (bcast_doppler),
    .bcast_steer_x       (bcast_steer_x),
    .bcast_steer_y       (bcast_steer_y),
    .ctrl_slice_row      (2'd1),
    .ctrl_lane_reset     (1'b1),
    .ctrl_read_offset    (6'd0),
    .ctrl_beam_enable    (8'hFF),
    .psum_valid          (psum_valid),
    .psum_i              (psum_i),
    .psum_q              (psum_q),
    .stat_lane_locked    (stat_lane_locked),
    .stat_align_error    (stat_align_error),
    .stat_write_position (stat_write_position),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out)
  );

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Generate the clocks, rx_clk at a third of core_clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 7.2338;
    end
    core_clk = 1'b0;
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #1;
    forever begin
      #(1.5 * period);
      rx_clk = ~rx_clk;
    end
  end

  // Check the outputs at their reset values while rst_n is low
  // The slice's core reset asserts asynchronously, so every output flop clears with rst_n.
  always @(negedge core_clk) begin
    if (in_reset && (psum_valid !== 1'b0 || psum_i !== 20'd0 || psum_q !== 20'd0 || stat_lane_locked !== 1'b0
                     || stat_align_error !== 1'b0 || stat_write_position !== 6'd0)) begin
      fail($sformatf("outputs not at reset values during rst_n: psum_valid %b psum %05h %05h status %b %b %02h",
                     psum_valid, psum_i, psum_q, stat_lane_locked, stat_align_error, stat_write_position));
    end
  end

  // Check one partial sum for every broadcast beam, a fixed latency later
  // The lane stays in soft reset, so every partial sum is zero.
  always @(posedge core_clk) begin
    if (checking && !in_reset) begin
      if (psum_valid !== sent[PSUM_LATENCY]) begin
        fail($sformatf("psum_valid %b, expected %b from the broadcast %0d cycles earlier", psum_valid,
                       sent[PSUM_LATENCY], PSUM_LATENCY));
      end
      if (psum_valid === 1'b1) begin
        sums_seen = sums_seen + 1;
        if (psum_i !== 20'd0 || psum_q !== 20'd0) begin
          fail($sformatf("partial sum %05h %05h of an idle lane", psum_i, psum_q));
        end
      end
      if (stat_lane_locked !== 1'b0) begin
        fail("lane locked while in soft reset");
      end
    end
    sent <= {sent[PSUM_LATENCY-1:1], bcast_valid};
  end

  // Drive the spine side of one slot, or of its first cycles
  task automatic run_slot(input int slot, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(period / 4.0);
      frame_start = cycle == 1;
      frame_sample = 6'(slot);
      bcast_valid = 1'b0;
      if (cycle >= 3 && cycle % 2 == 1 && (cycle - 3) / 2 < NUM_BEAMS) begin
        bcast_valid = 1'b1;
        bcast_beam = 3'((cycle - 3) / 2);
        bcast_doppler = 16'($urandom);
        bcast_steer_x = 16'($urandom);
        bcast_steer_y = 16'($urandom);
        beams_sent = beams_sent + 1;
      end
    end
  endtask

  // Assert rst_n for the minimum 100 ns
  task automatic reset_pulse(input int cycle);
    @(posedge core_clk);
    #(period / 4.0);
    frame_start = 1'b0;
    bcast_valid = 1'b0;
    rst_n = 1'b0;
    #0.1;
    in_reset = 1'b1;
    $display("rst_n asserted at %0.3f ns, cycle %0d of a slot", $realtime, cycle);
    #(100.0);
    rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.1;
    in_reset = 1'b0;
  endtask

  initial begin
    rst_n = 1'b1;
    frame_start = 1'b0;
    frame_sample = 6'd0;
    bcast_valid = 1'b0;
    bcast_beam = 3'd0;
    bcast_doppler = 16'd0;
    bcast_steer_x = 16'd0;
    bcast_steer_y = 16'd0;
    errors = 0;
    beams_sent = 0;
    sums_seen = 0;
    in_reset = 1'b0;
    checking = 1'b0;
    sent = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 5;
    end
    void'($urandom(seed));

    // Reset from the start state, judging nothing before
    #(3.0 * period);
    reset_pulse(0);
    checking = 1'b1;

    // Assert rst_n while beams pass through the slice, in several cycles of a slot
    for (int round = 0; round < 5; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        run_slot(slot, SLOT_CYCLES);
      end
      run_slot(SLOTS, 6 + 3 * round);
      reset_pulse(6 + 3 * round);
      $display("round %0d: %0d beams sent, %0d partial sums checked", round, beams_sent, sums_seen);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      run_slot(slot, SLOT_CYCLES);
    end
    @(posedge core_clk);
    #(period / 4.0);
    bcast_valid = 1'b0;
    repeat (SLOT_CYCLES) @(posedge core_clk);

    if (sums_seen == 0) begin
      fail("no partial sum seen");
    end
    $display("%0d beams sent, %0d partial sums checked", beams_sent, sums_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("watchdog: run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
