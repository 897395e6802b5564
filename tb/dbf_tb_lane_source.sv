// Receive lane source

`timescale 1ns/1ps

module dbf_tb_lane_source #(
  parameter int LANE = 0
) (
  input  real         period,
  input  real         phase,
  input  int unsigned seed,
  output logic        rx_clk,
  output logic        rx_frame,
  output logic [7:0]  rx_data
);

  longint edge_index;
  longint base_edge;
  longint stop_edge;
  longint start_edge;
  longint pending_base;
  bit     stopped;
  real    phase_shift;
  bit     rephase;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [95:0] sample_vector(input longint sample);
    logic [95:0] vector;
    logic [31:0] key;
    logic [31:0] word;
    logic [31:0] low_sample;
    low_sample = 32'(sample) & 32'h00FF_FFFF;
    for (int element = 0; element < 4; element++) begin
      key = seed * 32'h9E37_79B1 + low_sample * 32'h85EB_CA77 + 32'(LANE * 4 + element) * 32'hC2B2_AE3D;
      word = mix32(key);
      vector[95 - 24 * element -: 24] = word[23:0];
    end
    return vector;
  endfunction

  function automatic real edge_time(input longint index);
    return phase + phase_shift + real'(index) * 1.5 * period;
  endfunction

  // Find the rising edge that starts sample 0
  function automatic longint first_edge(input real e2_time, input int lag, input int delta);
    real    start;
    longint index;
    start = e2_time + real'(18 * (lag - 33 + delta) + 2) * period;
    index = longint'($ceil((start - phase - phase_shift) / (1.5 * period)));
    if (index % 2 != 0) begin
      index = index + 1;
    end
    return index;
  endfunction

  task automatic rebase(input real e2_time, input int lag, input int delta);
    base_edge = first_edge(e2_time, lag, delta);
    $display("lane %0d: sample 0 at %0.3f ns, edge %0d", LANE, edge_time(base_edge), base_edge);
  endtask

  // Stop the clock halfway through the next sample. The lane writes the last
  // element of a sample some edges after its last beat, so three more cycles
  // make sure that the sample is complete and the next one is not.
  task automatic stop_after(input longint sample);
    stop_edge = base_edge + 12 * (sample + 1) + 5;
    $display("lane %0d: clock stops after sample %0d at %0.3f ns", LANE, sample, edge_time(stop_edge));
  endtask

  // Stop the clock right after one beat, high after a rising beat and low after a falling one
  task automatic stop_at_beat(input longint sample, input int beat);
    stop_edge = base_edge + 12 * sample + beat;
    $display("lane %0d: clock stops after beat %0d of sample %0d at %0.3f ns", LANE, beat, sample,
             edge_time(stop_edge));
  endtask

  // Restart the clock a number of cycles and half cycles before a sample of a new mapping
  // The restart edge toggles the clock only when the clock stopped at the other level.
  task automatic start_at(input real e2_time, input int lag, input longint sample, input int pre_cycles,
                          input int delta, input int half_cycles);
    pending_base = first_edge(e2_time, lag, delta);
    start_edge = pending_base + 12 * sample - 2 * pre_cycles - half_cycles;
    $display("lane %0d: clock restarts at %0.3f ns, sample %0d, %0d cycles and %0d half cycles early", LANE,
             edge_time(start_edge), sample, pre_cycles, half_cycles);
  endtask

  // Move the clock to a new phase, only while it is stopped
  task automatic set_phase(input real new_phase, output bit accepted);
    accepted = stopped;
    if (stopped) begin
      phase_shift = new_phase - phase;
      rephase = 1'b1;
      $display("lane %0d: clock phase %0.3f ns", LANE, new_phase);
    end
  endtask

  function automatic void beat(input longint index, output logic frame, output logic [7:0] data);
    longint relative;
    longint sample;
    int     position;
    logic [95:0] vector;
    relative = index - base_edge;
    sample = relative / 12;
    if (relative < 0 && relative % 12 != 0) begin
      sample = sample - 1;
    end
    position = int'(relative - 12 * sample);
    vector = sample_vector(sample);
    data = vector[95 - 8 * position -: 8];
    frame = (position == 0) || (position == 1 && (sample % 64) == 0);
  endfunction

  initial begin
    logic       frame;
    logic [7:0] data;
    rx_clk = 1'b0;
    rx_frame = 1'b0;
    rx_data = 8'd0;
    base_edge = 0;
    stop_edge = -1;
    start_edge = -1;
    stopped = 1'b0;
    phase_shift = 0.0;
    rephase = 1'b0;
    edge_index = 0;
    #0;
    forever begin
      // Find the next edge of a new phase. The clock is stopped, so the
      // skipped edges toggle nothing.
      if (rephase) begin
        rephase = 1'b0;
        edge_index = longint'($ceil(($realtime + 0.75 * period + 0.001 - phase - phase_shift) / (1.5 * period)));
      end

      // Drive the beat a quarter period ahead of its edge
      #(edge_time(edge_index) - 0.75 * period - $realtime);
      if (rephase) begin
        continue;
      end
      if (edge_index == start_edge) begin
        base_edge = pending_base;
        stopped = 1'b0;
        start_edge = -1;
      end
      beat(edge_index, frame, data);
      rx_frame = frame;
      rx_data = data;

      // Toggle the clock unless it is stopped
      #(edge_time(edge_index) - $realtime);
      if (!stopped) begin
        rx_clk = (edge_index % 2) == 0;
      end
      if (edge_index == stop_edge) begin
        stopped = 1'b1;
        stop_edge = -1;
      end
      edge_index = edge_index + 1;
    end
  end

endmodule
