// Output lane checker

`timescale 1ns/1ps

module dbf_tb_frame_checker #(
  parameter int DEPTH = 65536
) (
  input  real         period,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  tx_clk,
  input  logic [1:0]  tx_frame,
  input  logic [11:0] tx_data0,
  input  logic [11:0] tx_data1
);

  // Expected frames
  logic [303:0] expected [DEPTH];
  int           entry_count;
  int           next_entry;
  logic [15:0]  variants;

  // Run state
  int           errors;
  int           max_errors;
  bit           abort;
  bit           finished;
  int           frames_checked;
  int           epoch;
  longint       edge_count;
  longint       first_edge;
  bit           released;
  bit           in_epoch;
  bit           asserted;
  int           latency;
  bit           latency_seen;
  bit           epoch_test;
  logic [11:0]  data_mask;

  // Frame assembly per lane
  int          frame_index [2];
  int          word_index [2];
  longint      word_edge [2];
  logic [11:0] words [2][9];
  int          done_frame [2];
  int          word_parity [2];

  // Pin timing
  realtime last_rise [2];
  realtime last_fall [2];
  realtime change_time [2];
  realtime checked_time [2];

  // Throughput window
  bit      measuring;
  int      window_headers;
  int      pairs_at_last_header;
  realtime first_header_time;
  realtime last_header_time;
  int      pair_count;

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      abort = 1'b1;
    end
  endfunction

  task automatic load(input string file_name, input int count);
    $readmemh(file_name, expected);
    entry_count = count;
    next_entry = 0;
  endtask

  function automatic int entry_epoch(input int index);
    return int'(expected[index][287:280]);
  endfunction

  function automatic int entry_slot(input int index);
    return int'(expected[index][279:264]);
  endfunction

  function automatic bit frame_matches(input int index);
    logic [303:0] entry;
    logic [39:0]  mask;
    entry = expected[index];
    mask = entry[255:216];
    for (int lane = 0; lane < 2; lane++) begin
      if ((words[lane][0] ^ entry[108 * lane +: 12]) & mask[12 * lane +: 12] & data_mask) begin
        return 1'b0;
      end
      for (int word = 1; word < 9; word++) begin
        if (mask[24 + 8 * lane + word - 1] && ((words[lane][word] ^ entry[108 * lane + 12 * word +: 12]) & data_mask)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_mismatch(input int index, input string message);
    logic [303:0] entry;
    logic [39:0]  mask;
    string        line;
    entry = expected[index];
    mask = entry[255:216];
    fail(message);
    for (int lane = 0; lane < 2; lane++) begin
      line = $sformatf("  lane %0d seen    ", lane);
      for (int word = 0; word < 9; word++) begin
        line = {line, $sformatf(" %03h", words[lane][word])};
      end
      $display("%s", line);
      line = $sformatf("  lane %0d expected", lane);
      for (int word = 0; word < 9; word++) begin
        if (word == 0 || mask[24 + 8 * lane + word - 1]) begin
          line = {line, $sformatf(" %03h", entry[108 * lane + 12 * word +: 12] & data_mask)};
        end else begin
          line = {line, " ---"};
        end
      end
      $display("%s", line);
    end
  endfunction

  // Compare a complete frame with the model
  function automatic void compare_frame(input int slot);
    int          alternatives;
    bit          matched;
    logic [15:0] seen_variants;
    while (next_entry < entry_count && (entry_epoch(next_entry) < epoch
           || (entry_epoch(next_entry) == epoch && entry_slot(next_entry) < slot))) begin
      if (expected[next_entry][263:260] == 4'd0) begin
        fail($sformatf("epoch %0d slot %0d: expected frame was not sent", entry_epoch(next_entry),
                       entry_slot(next_entry)));
      end
      next_entry = next_entry + 1;
    end
    if (next_entry >= entry_count || entry_epoch(next_entry) != epoch || entry_slot(next_entry) != slot) begin
      return;
    end
    alternatives = int'(expected[next_entry][259:256]);
    matched = 1'b0;
    seen_variants = '0;
    for (int i = 0; i <= alternatives; i++) begin
      if (frame_matches(next_entry + i)) begin
        matched = 1'b1;
        seen_variants = seen_variants | expected[next_entry + i][303:288];
      end
    end
    if (!matched) begin
      report_mismatch(next_entry, $sformatf("epoch %0d slot %0d frame differs from the model", epoch, slot));
    end else if ((variants & seen_variants) == '0) begin
      for (int i = 0; i <= alternatives; i++) begin
        if ((expected[next_entry + i][303:288] & variants) != '0) begin
          report_mismatch(next_entry + i, $sformatf(
              "epoch %0d slot %0d frame fits only model behaviours %04h, but earlier frames fit %04h",
              epoch, slot, seen_variants, variants));
        end
      end
      variants = seen_variants;
    end else begin
      variants = variants & seen_variants;
    end
    next_entry = next_entry + 1 + alternatives;
    frames_checked = frames_checked + 1;
    if (frames_checked % 500 == 0) begin
      $display("frames checked %0d (epoch %0d slot %0d)", frames_checked, epoch, slot);
    end
  endfunction

  // Report expected frames of an epoch that never came
  function automatic void close_epoch();
    while (next_entry < entry_count && entry_epoch(next_entry) <= epoch) begin
      if (expected[next_entry][263:260] == 4'd0) begin
        fail($sformatf("epoch %0d slot %0d: expected frame was not sent", entry_epoch(next_entry),
                       entry_slot(next_entry)));
      end
      next_entry = next_entry + 1;
    end
  endfunction

  function automatic void figure_start();
    measuring = 1'b1;
    window_headers = 0;
  endfunction

  function automatic void figure_stop();
    real span;
    real beam_rate;
    real output_rate;
    measuring = 1'b0;
    if (window_headers < 2) begin
      fail("no frames in the measurement window");
      return;
    end
    span = (last_header_time - first_header_time) / 1000.0;
    beam_rate = real'(window_headers - 1) / span;
    output_rate = real'(pairs_at_last_header) / span;
    $display("FIGURE beam_msps %0.5f", beam_rate);
    $display("FIGURE output_msps %0.5f", output_rate);
    if (latency_seen) begin
      $display("FIGURE latency_cycles %0d", latency);
    end else begin
      fail("no latency measured");
    end
  endfunction

  // Count core_clk edges and find E1 after each release
  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    if (rst_n && !released) begin
      released = 1'b1;
      first_edge = edge_count;
    end
  end

  // Start an epoch at each release
  always @(posedge rst_n) begin
    if (asserted) begin
      start_epoch();
    end
  end

  // Compare only tx_frame and tx_data[11:6] in test_mode, where tx_data[5:0]
  // carry the scan chain outputs and tx_clk is not specified
  function automatic void start_epoch();
    epoch_test = test_mode;
    data_mask = epoch_test ? 12'hFC0 : 12'hFFF;
    if (!epoch_test && tx_clk !== 2'b11) begin
      fail($sformatf("tx_clk is %b, not high, when rst_n rises", tx_clk));
    end
    if ((tx_frame !== 2'b00 || (tx_data0 & data_mask) !== 12'd0 || (tx_data1 & data_mask) !== 12'd0)) begin
      fail("output lanes are not idle when rst_n rises");
    end
    epoch = epoch + 1;
    variants = '1;
    released = 1'b0;
    in_epoch = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      frame_index[lane] = -1;
      word_index[lane] = 8;
      done_frame[lane] = -1;
      word_parity[lane] = -1;
    end
  endfunction

  always @(negedge rst_n) begin
    asserted = 1'b1;
    if (in_epoch) begin
      close_epoch();
    end
    in_epoch = 1'b0;
  end

  // Take each word in the middle of its tx_clk period
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always @(negedge tx_clk[lane]) begin
      word_edge[lane] = edge_count;
      if (epoch >= 0 && !test_mode && $realtime - last_rise[lane] < period - 0.01) begin
        fail($sformatf("tx_clk[%0d] high for only %0.3f ns", lane, $realtime - last_rise[lane]));
      end
      last_fall[lane] = $realtime;
    end

    always @(posedge tx_clk[lane]) begin
      logic [11:0] data;
      logic        frame;
      if (epoch >= 0 && !test_mode && $realtime - last_fall[lane] < period - 0.01) begin
        fail($sformatf("tx_clk[%0d] low for only %0.3f ns", lane, $realtime - last_fall[lane]));
      end
      last_rise[lane] = $realtime;
      data = lane == 0 ? tx_data0 : tx_data1;
      frame = tx_frame[lane];
      if (in_epoch && released && !epoch_test) begin
        take_word(lane, frame, data);
      end
    end
  end

  // Take the words on core_clk in test_mode, every second cycle from the first header
  always @(negedge core_clk) begin
    logic [11:0] data;
    logic        frame;
    if (in_epoch && released && epoch_test) begin
      for (int lane = 0; lane < 2; lane++) begin
        data = (lane == 0 ? tx_data0 : tx_data1) & data_mask;
        frame = tx_frame[lane];
        if (word_parity[lane] < 0 && frame === 1'b1) begin
          word_parity[lane] = int'(edge_count % 2);
        end
        if (word_parity[lane] < 0 || edge_count % 2 == longint'(word_parity[lane])) begin
          word_edge[lane] = edge_count;
          take_word(lane, frame, data);
        end
      end
    end
  end

  // Record data changes for the pin timing check
  always @(tx_frame[0] or tx_data0) begin
    change_time[0] = $realtime;
  end

  always @(tx_frame[1] or tx_data1) begin
    change_time[1] = $realtime;
  end

  function automatic void take_word(input int lane, input logic frame, input logic [11:0] data);
    if ($isunknown({frame, data})) begin
      fail($sformatf("lane %0d word is unknown", lane));
    end
    if (frame) begin
      if (frame_index[lane] >= 0 && word_index[lane] != 8) begin
        fail($sformatf("lane %0d frame %0d cut short at word %0d", lane, frame_index[lane], word_index[lane]));
      end
      frame_index[lane] = frame_index[lane] + 1;
      word_index[lane] = 0;
      if (lane == 0 && measuring) begin
        if (window_headers == 0) begin
          first_header_time = $realtime;
          pair_count = 0;
        end
        window_headers = window_headers + 1;
        last_header_time = $realtime;
        pairs_at_last_header = pair_count;
      end
    end else if (frame_index[lane] < 0) begin
      if (data != 12'd0) begin
        fail($sformatf("lane %0d sends %03h before its first frame", lane, data));
      end
      return;
    end else begin
      word_index[lane] = word_index[lane] + 1;
      if (word_index[lane] > 8) begin
        fail($sformatf("lane %0d frame %0d has no header after word 8", lane, frame_index[lane]));
        frame_index[lane] = -1;
        return;
      end
      if (measuring && window_headers > 0 && word_index[lane] % 2 == 1) begin
        pair_count = pair_count + 1;
      end
    end
    words[lane][word_index[lane]] = data;
    if (word_index[lane] == 8) begin
      finish_frame(lane);
    end
  endfunction

  // Measure latency and compare when both lanes hold the frame
  function automatic void finish_frame(input int lane);
    int cycles;
    int slot;
    slot = frame_index[lane];
    // The first read of slot k is at E(5+18k), or at E(3+18k) when the reset
    // synchronizers pass rst_n straight through in test_mode
    cycles = int'(word_edge[lane] - (first_edge + (epoch_test ? 2 : 4) + 18 * slot));
    if (!latency_seen) begin
      latency = cycles;
      latency_seen = 1'b1;
      $display("latency %0d cycles from E(5+18k) to the last word of slot k", cycles);
    end else if (cycles != latency) begin
      fail($sformatf("lane %0d slot %0d latency %0d cycles, earlier frames %0d", lane, slot, cycles, latency));
    end
    done_frame[lane] = slot;
    if (done_frame[0] == slot && done_frame[1] == slot) begin
      compare_frame(slot);
    end
  endfunction

  // Check pin timing in the middle of each core cycle
  always @(negedge core_clk) begin
    if (epoch >= 0 && !test_mode && tx_clk[0] !== tx_clk[1]) begin
      fail($sformatf("tx_clk[0] and tx_clk[1] differ (%b)", tx_clk));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (epoch < 0 || test_mode) begin
        checked_time[lane] = change_time[lane];
      end
      if (change_time[lane] != checked_time[lane]) begin
        if (change_time[lane] - last_fall[lane] > 0.001 || change_time[lane] - last_fall[lane] < -0.001) begin
          fail($sformatf("lane %0d data changed at %0.3f ns, away from the falling tx_clk at %0.3f ns",
                         lane, change_time[lane], last_fall[lane]));
        end
        checked_time[lane] = change_time[lane];
      end
    end
  end

  initial begin
    errors = 0;
    abort = 1'b0;
    finished = 1'b0;
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    frames_checked = 0;
    epoch = -1;
    edge_count = 0;
    released = 1'b0;
    in_epoch = 1'b0;
    asserted = 1'b0;
    latency_seen = 1'b0;
    epoch_test = 1'b0;
    data_mask = 12'hFFF;
    measuring = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      frame_index[lane] = -1;
      word_index[lane] = 8;
      done_frame[lane] = -1;
      word_parity[lane] = -1;
      last_rise[lane] = -100.0;
      last_fall[lane] = -100.0;
      change_time[lane] = 0.0;
      checked_time[lane] = 0.0;
    end
  end

endmodule
