// Output lane feed

module dbf_output_feed #(
  parameter int NUM_BEAMS    = 8,
  parameter int PSUM_CYCLE   = 12,
  parameter int FARROW_DEPTH = 11
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [11:0]          farrow_result,
  input  logic [5:0]           block_sample,
  input  logic                 lanes_unlocked,
  input  logic [NUM_BEAMS-1:0] delay_limit,
  output logic                 lane_run,
  output logic                 divider_run,
  output logic                 lane_active,
  output logic                 word_load,
  output logic [12:0]          lane0_word,
  output logic [12:0]          lane1_word
);

  // Frame timing
  // The I result of beam b leaves the interpolator FARROW_DEPTH + 8 + 2b
  // cycles after beam 0 reaches the spine. Lane 1 sends each I result as
  // it appears, and lane 0 sends its words in the same cycles, two later
  // than its results. EXTRA_DELAY puts the word changes on the rising
  // edge of the divided clock. lane_run is first high in cycle 2 of slot 0.
  localparam int SLOT_CYCLES = 18;
  localparam int LANE_START_CYCLE = 2;
  localparam int EXTRA_DELAY = (9 + FARROW_DEPTH + PSUM_CYCLE) % 2;
  localparam int HEADER_TIME = PSUM_CYCLE + 8 + FARROW_DEPTH + EXTRA_DELAY;
  localparam int HEADER_CYCLE = HEADER_TIME % SLOT_CYCLES;
  localparam int STEP_AT_START = (LANE_START_CYCLE - HEADER_CYCLE + SLOT_CYCLES) % SLOT_CYCLES;
  localparam int LAST_STEP_CYCLE = (HEADER_TIME - 1) % SLOT_CYCLES;
  localparam int FIRST_LAST_STEP = (LAST_STEP_CYCLE >= LANE_START_CYCLE) ? LAST_STEP_CYCLE : LAST_STEP_CYCLE + SLOT_CYCLES;
  localparam int HEADERS_SKIPPED = (HEADER_TIME - 1 - FIRST_LAST_STEP) / SLOT_CYCLES;
  localparam int HISTORY_DEPTH = EXTRA_DELAY + 4;

  logic [1:0]  lane_sync;
  logic [1:0]  lane_hold;
  logic [4:0]  lane_step;
  logic [1:0]  headers_seen;
  logic        started;
  logic [5:0]  header_block_sample;
  logic        header_unlocked;
  logic [NUM_BEAMS-1:0] header_delay_limit;
  logic [HISTORY_DEPTH-1:1][11:0] delayed_result;
  logic [HISTORY_DEPTH-1:0][11:0] history;
  logic [1:0][12:0] lane_word;

  // Synchronize the core reset for the lanes
  // These flops have no asynchronous clear, so the lanes enter and leave
  // reset on core_clk edges. The holds keep the divider running for two
  // edges after lane_run falls, so that the idle word is loaded.
  always_ff @(posedge core_clk) begin
    lane_sync[0] <= core_rst_n;
    lane_sync[1] <= lane_sync[0];
    lane_hold[0] <= lane_sync[1];
    lane_hold[1] <= lane_hold[0];
  end

  assign lane_run = lane_sync[1];
  assign divider_run = lane_run || lane_hold[0] || lane_hold[1];
  assign lane_active = lane_sync[0] || divider_run;

  // Count the word cycles, step 0 loads the header
  always_ff @(posedge core_clk) begin
    if (!lane_run) begin
      lane_step <= 5'(STEP_AT_START);
    end else if (lane_step == 5'(SLOT_CYCLES - 1)) begin
      lane_step <= '0;
    end else begin
      lane_step <= lane_step + 5'd1;
    end
  end

  // Start with the frame of slot 0
  // The headers of earlier slots that the count passes are skipped.
  always_ff @(posedge core_clk) begin
    if (!lane_run) begin
      headers_seen <= '0;
      started <= 1'b0;
    end else if (lane_step == 5'(SLOT_CYCLES - 1)) begin
      if (headers_seen == 2'(HEADERS_SKIPPED)) begin
        started <= 1'b1;
      end else begin
        headers_seen <= headers_seen + 2'd1;
      end
    end
  end

  // Take the header fields of the current slot
  // HEADER_CYCLE must lie in cycles 8 to 17, where the tracker holds the
  // delay-limit flags of every beam for the slot.
  always_ff @(posedge core_clk) begin
    if (lane_step == 5'd0) begin
      header_block_sample <= block_sample;
      header_unlocked <= lanes_unlocked;
      header_delay_limit <= delay_limit;
    end
  end

  // Keep the last results
  assign history = {delayed_result, farrow_result};

  always_ff @(posedge core_clk) begin
    delayed_result <= history[HISTORY_DEPTH-2:0];
  end

  // Select the next word of each lane
  for (genvar l = 0; l < 2; l++) begin : g_word
    localparam int I_TAP = EXTRA_DELAY + 2 * (1 - l);
    logic [3:0] lane_delay_limit;

    for (genvar j = 0; j < 4; j++) begin : g_limit
      assign lane_delay_limit[j] = (2 * j + l < NUM_BEAMS) ? header_delay_limit[2 * j + l] : 1'b0;
    end

    always_comb begin
      if (lane_step == 5'd0) begin
        lane_word[l] = {1'b1, header_block_sample, lane_delay_limit, header_unlocked, 1'(l)};
      end else if (lane_step > 5'(2 * NUM_BEAMS)) begin
        lane_word[l] = '0;
      end else if (lane_step[1]) begin
        lane_word[l] = {1'b0, history[I_TAP]};
      end else begin
        lane_word[l] = {1'b0, history[I_TAP + 1]};
      end
    end
  end

  assign lane0_word = lane_word[0];
  assign lane1_word = lane_word[1];
  assign word_load = started && !lane_step[0];

endmodule
