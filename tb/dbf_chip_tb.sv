// Rajang-DBF chip testbench

`timescale 1ns/1ps

module dbf_chip_tb;

  localparam int COMMAND_DEPTH = 4096;

  localparam logic [7:0] OP_CONFIG         = 8'h01;
  localparam logic [7:0] OP_NOTE           = 8'h02;
  localparam logic [7:0] OP_RESET_ASSERT   = 8'h03;
  localparam logic [7:0] OP_RESET_RELEASE  = 8'h04;
  localparam logic [7:0] OP_SPI_WRITE      = 8'h05;
  localparam logic [7:0] OP_SPI_READ       = 8'h06;
  localparam logic [7:0] OP_SPI_RAW        = 8'h07;
  localparam logic [7:0] OP_LANE_STOP      = 8'h08;
  localparam logic [7:0] OP_LANE_START     = 8'h09;
  localparam logic [7:0] OP_FIGURE_START   = 8'h0A;
  localparam logic [7:0] OP_FIGURE_STOP    = 8'h0B;
  localparam logic [7:0] OP_TEST_MODE      = 8'h0C;
  localparam logic [7:0] OP_LANE_PHASE     = 8'h0D;
  localparam logic [7:0] OP_LANE_STOP_BEAT = 8'h0E;
  localparam logic [7:0] OP_END            = 8'hFE;

  localparam real SCK_HALF = 25.0;
  localparam real SCK_PERIOD = 2.0 * SCK_HALF;
  localparam real CS_SETUP = 10.0;
  localparam real POWER_UP_IDLE_CYCLES = 6.5;

  real         period;
  real         lane_phase [4];
  int unsigned data_seed;
  string       test_name;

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

  logic [255:0] commands [COMMAND_DEPTH];
  int           errors;
  bit           finished;
  int           reads_checked;
  bit           spi_busy;
  real          epoch_e2_time;
  int           epoch_lag;
  longint       watchdog_edges;

  dbf_chip dut (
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

  dbf_tb_lane_source #(.LANE(0)) u_lane0 (
    .period   (period),
    .phase    (lane_phase[0]),
    .seed     (data_seed),
    .rx_clk   (rx_clk[0]),
    .rx_frame (rx_frame[0]),
    .rx_data  (rx_data0)
  );

  dbf_tb_lane_source #(.LANE(1)) u_lane1 (
    .period   (period),
    .phase    (lane_phase[1]),
    .seed     (data_seed),
    .rx_clk   (rx_clk[1]),
    .rx_frame (rx_frame[1]),
    .rx_data  (rx_data1)
  );

  dbf_tb_lane_source #(.LANE(2)) u_lane2 (
    .period   (period),
    .phase    (lane_phase[2]),
    .seed     (data_seed),
    .rx_clk   (rx_clk[2]),
    .rx_frame (rx_frame[2]),
    .rx_data  (rx_data2)
  );

  dbf_tb_lane_source #(.LANE(3)) u_lane3 (
    .period   (period),
    .phase    (lane_phase[3]),
    .seed     (data_seed),
    .rx_clk   (rx_clk[3]),
    .rx_frame (rx_frame[3]),
    .rx_data  (rx_data3)
  );

  dbf_tb_frame_checker u_checker (
    .period    (period),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .tx_clk    (tx_clk),
    .tx_frame  (tx_frame),
    .tx_data0  (tx_data0),
    .tx_data1  (tx_data1)
  );

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= u_checker.max_errors) begin
      u_checker.abort = 1'b1;
    end
  endfunction

  // Print the verdict as the last line
  function automatic void verdict(input bit pass);
    finished = 1'b1;
    u_checker.finished = 1'b1;
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Generate core_clk with rising edge n at n periods
  initial begin
    longint edge_number;
    core_clk = 1'b0;
    edge_number = 1;
    forever begin
      #(real'(edge_number) * period - $realtime);
      core_clk = 1'b1;
      #((real'(edge_number) + 0.5) * period - $realtime);
      core_clk = 1'b0;
      edge_number = edge_number + 1;
    end
  end

  // Power up the SPI master's chip select
  // The SPI frame flops are held clear while rst_n is low, spi_cs_n is high or the core
  // has not yet seen spi_cs_n high, and a two-state simulator applies that clear only
  // when it starts. Drive spi_cs_n low once the core has seen it high, and raise it after
  // rst_n first falls, so that the clear starts before the first frame from any state.
  realtime power_up_low_time;
  bit      power_up_done;

  initial begin
    #1;
    #(POWER_UP_IDLE_CYCLES * period - $realtime);
    spi_cs_n = 1'b0;
    power_up_low_time = $realtime;
    @(negedge rst_n);
    #(CS_SETUP);
    spi_cs_n = 1'b1;
    power_up_done = 1'b1;
    $display("power-up: spi_cs_n low from %0.3f ns until %0.3f ns", power_up_low_time, $realtime);
  end

  // Stop a run that hangs
  initial begin
    #1;
    wait (watchdog_edges > 0);
    #(real'(watchdog_edges) * period - $realtime);
    $display("watchdog: run did not end by %0.1f ns", $realtime);
    verdict(1'b0);
  end

  // Stop after too many errors
  initial begin
    wait (u_checker.abort);
    $display("%0d errors, stopping", errors + u_checker.errors);
    verdict(1'b0);
  end

  // Check that MISO is 0 while spi_cs_n is high
  realtime cs_rise_time;
  bit      miso_checked;
  bit      idle_checked;
  int      idle_frames_checked;

  always @(posedge spi_cs_n) begin
    cs_rise_time = $realtime;
    idle_checked = 1'b0;
  end

  always @(negedge rst_n) begin
    miso_checked = 1'b1;
  end

  always @(negedge core_clk) begin
    if (miso_checked && spi_cs_n && $realtime - cs_rise_time > 10.0 && spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    end
    if (miso_checked && spi_cs_n && $realtime - cs_rise_time > 10.0 && !idle_checked) begin
      idle_checked = 1'b1;
      idle_frames_checked = idle_frames_checked + 1;
    end
  end

  // Check the spi_cs_n setup that the MISO flop's recovery exception needs
  // The recovery check of spi_cs_n moves to the first falling SCK, so that edge
  // must come at least half a period plus the 10 ns setup after spi_cs_n falls.
  realtime cs_fall_time;
  bit      first_rise_pending;
  bit      first_fall_pending;
  int      miso_frames_checked;
  int      setup_frames_checked;

  always @(negedge spi_cs_n) begin
    cs_fall_time = $realtime;
    first_rise_pending = 1'b1;
    first_fall_pending = 1'b1;
  end

  always @(posedge spi_sck) begin
    if (first_rise_pending && $realtime - cs_fall_time < CS_SETUP) begin
      fail($sformatf("first rising spi_sck %0.3f ns after spi_cs_n falls, below %0.1f ns", $realtime - cs_fall_time,
                     CS_SETUP));
    end
    first_rise_pending = 1'b0;
  end

  always @(negedge spi_sck) begin
    if (first_fall_pending) begin
      if ($realtime - cs_fall_time < SCK_HALF + CS_SETUP) begin
        fail($sformatf("first falling spi_sck %0.3f ns after spi_cs_n falls, below %0.1f ns",
                       $realtime - cs_fall_time, SCK_HALF + CS_SETUP));
      end
      setup_frames_checked = setup_frames_checked + 1;
    end
    first_fall_pending = 1'b0;
  end

  // Shift one SPI frame, MSB first, in mode 0
  // Sample MISO from bit first_sample on, at least two SCK periods into the frame
  task automatic spi_frame(input logic [127:0] mosi_bits, input int count, input real cs_delay,
                           input int first_sample, output logic [127:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[127];
    for (int i = 0; i < count; i++) begin
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (i >= first_sample) begin
        if (spi_cs_n !== 1'b0 || $realtime - cs_fall_time < 2.0 * SCK_PERIOD) begin
          fail($sformatf("MISO sampled %0.3f ns after spi_cs_n falls, below %0.1f ns", $realtime - cs_fall_time,
                         2.0 * SCK_PERIOD));
        end
        miso_bits[127 - i] = spi_miso;
      end
      if (i == count - 1) begin
        if (cs_delay < SCK_HALF) begin
          #(cs_delay);
          spi_cs_n = 1'b1;
          #(SCK_HALF - cs_delay);
          spi_sck = 1'b0;
        end else begin
          #(SCK_HALF);
          spi_sck = 1'b0;
          #(cs_delay - SCK_HALF);
          spi_cs_n = 1'b1;
        end
      end else begin
        #(SCK_HALF);
        spi_sck = 1'b0;
        spi_mosi = mosi_bits[126 - i];
      end
    end
    spi_mosi = 1'b0;
  endtask

  task automatic spi_write(input logic [255:0] command);
    logic [127:0] mosi_bits;
    logic [127:0] miso_bits;
    int           count;
    real          cs_delay;
    count = int'(command[191:176]);
    cs_delay = real'(command[127:96]) / 1000.0;
    mosi_bits = {1'b0, command[174:160], command[159:128], command[95:64], 48'd0};
    $display("spi write %04h = %08h (%0d bits, spi_cs_n %0.1f ns after SCK)", command[174:160],
             command[159:128], count, cs_delay);
    spi_frame(mosi_bits, count, cs_delay, count, miso_bits);
  endtask

  // Check read data against one value, a progression or a short list
  task automatic spi_read(input logic [255:0] command);
    logic [127:0] mosi_bits;
    logic [127:0] miso_bits;
    logic [31:0]  address;
    logic [31:0]  mask;
    logic [31:0]  data;
    logic [31:0]  candidate;
    int           count;
    bit           explicit_list;
    bit           matched;
    real          cs_delay;
    address = command[191:160];
    mask = command[159:128];
    explicit_list = command[127:124] == 4'd1;
    count = int'(command[123:96]);
    cs_delay = real'(command[31:0]) / 1000.0;
    mosi_bits = {1'b1, address[14:0], 112'd0};
    spi_frame(mosi_bits, 56, cs_delay, 16, miso_bits);
    miso_frames_checked = miso_frames_checked + 1;
    data = miso_bits[103:72];
    if (miso_bits[111:104] !== 8'd0) begin
      fail($sformatf("spi read %04h: MISO %02h in the dummy byte", address[14:0], miso_bits[111:104]));
    end
    matched = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (explicit_list) begin
        candidate = i == 0 ? command[95:64] : i == 1 ? command[63:32] : command[31:0];
      end else begin
        candidate = command[95:64] + 32'(i) * command[63:32];
      end
      if (((data ^ candidate) & mask) == 32'd0) begin
        matched = 1'b1;
      end
    end
    reads_checked = reads_checked + 1;
    if (!matched || $isunknown(data & mask)) begin
      fail($sformatf("spi read %04h = %08h, expected %08h (mask %08h, %0d candidates)", address[14:0], data,
                     command[95:64] & mask, mask, count));
    end else begin
      $display("spi read %04h = %08h", address[14:0], data);
    end
  endtask

  task automatic spi_raw(input logic [255:0] command);
    logic [127:0] miso_bits;
    real          cs_delay;
    cs_delay = real'(command[31:0]) / 1000.0;
    $display("spi frame of %0d bits %032h (spi_cs_n %0.1f ns after SCK)", int'(command[191:160]), command[159:32],
             cs_delay);
    spi_frame(command[159:32], int'(command[191:160]), cs_delay, int'(command[191:160]), miso_bits);
  endtask

  task automatic lane_stop(input int lane, input longint sample);
    case (lane)
      0: u_lane0.stop_after(sample);
      1: u_lane1.stop_after(sample);
      2: u_lane2.stop_after(sample);
      default: u_lane3.stop_after(sample);
    endcase
  endtask

  task automatic lane_stop_beat(input int lane, input longint sample, input int beat);
    case (lane)
      0: u_lane0.stop_at_beat(sample, beat);
      1: u_lane1.stop_at_beat(sample, beat);
      2: u_lane2.stop_at_beat(sample, beat);
      default: u_lane3.stop_at_beat(sample, beat);
    endcase
  endtask

  task automatic lane_start(input int lane, input longint sample, input int pre_cycles, input int delta,
                            input int half_cycles);
    case (lane)
      0: u_lane0.start_at(epoch_e2_time, epoch_lag, sample, pre_cycles, delta, half_cycles);
      1: u_lane1.start_at(epoch_e2_time, epoch_lag, sample, pre_cycles, delta, half_cycles);
      2: u_lane2.start_at(epoch_e2_time, epoch_lag, sample, pre_cycles, delta, half_cycles);
      default: u_lane3.start_at(epoch_e2_time, epoch_lag, sample, pre_cycles, delta, half_cycles);
    endcase
  endtask

  // Move a stopped lane clock to a phase given in millionths of a core period
  task automatic lane_set_phase(input int lane, input int unsigned millionths);
    real new_phase;
    bit  accepted;
    new_phase = 0.75 * period + real'(millionths) / 1.0e6 * period;
    case (lane)
      0: u_lane0.set_phase(new_phase, accepted);
      1: u_lane1.set_phase(new_phase, accepted);
      2: u_lane2.set_phase(new_phase, accepted);
      default: u_lane3.set_phase(new_phase, accepted);
    endcase
    if (!accepted) begin
      fail($sformatf("lane %0d phase set while its clock runs", lane));
    end
  endtask

  task automatic release_reset(input logic [255:0] command);
    epoch_e2_time = real'(command[191:160]) * period;
    epoch_lag = int'($signed(command[159:128]));
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns, E2 at %0.3f ns, read offset %0d", $realtime, epoch_e2_time, epoch_lag);
    u_lane0.rebase(epoch_e2_time, epoch_lag, int'($signed(command[127:96])));
    u_lane1.rebase(epoch_e2_time, epoch_lag, int'($signed(command[95:64])));
    u_lane2.rebase(epoch_e2_time, epoch_lag, int'($signed(command[63:32])));
    u_lane3.rebase(epoch_e2_time, epoch_lag, int'($signed(command[31:0])));
  endtask

  function automatic string note_text(input logic [191:0] text);
    string result;
    result = "";
    for (int i = 23; i >= 0; i--) begin
      if (text[8 * i +: 8] != 8'h20 && text[8 * i +: 8] != 8'h00) begin
        result = {result, string'(text[8 * i +: 8])};
      end else if (i > 0 && text[8 * i - 1 -: 8] != 8'h20) begin
        result = {result, " "};
      end
    end
    return result;
  endfunction

  // Finish the run with the verdict
  task automatic finish_run();
    wait (!spi_busy);
    u_checker.close_epoch();
    $display("frames checked %0d, reads checked %0d", u_checker.frames_checked, reads_checked);
    $display("spi timing checked: %0d reads with MISO sampled 2 SCK periods into the frame, %0d idle spans",
             miso_frames_checked, idle_frames_checked);
    $display("spi timing checked: %0d frames with spi_cs_n setup to the first SCK edges", setup_frames_checked);
    $display("FIGURE cycles %0d", u_checker.edge_count);
    if (u_checker.frames_checked == 0) begin
      fail("no frame was compared");
    end
    if (errors + u_checker.errors != 0) begin
      $display("%0d errors", errors + u_checker.errors);
    end
    verdict(errors + u_checker.errors == 0);
  endtask

  // Run the command list
  initial begin
    logic [255:0] command;
    logic [7:0]   opcode;
    real          start_time;
    int           command_count;
    int           entry_count;
    int           phase_seed;
    string        directory;

    // Start with rst_n high, so that its first assertion is an edge for
    // every asynchronous reset
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    power_up_done = 1'b0;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    errors = 0;
    finished = 1'b0;
    miso_checked = 1'b0;
    cs_rise_time = 0.0;
    cs_fall_time = 0.0;
    first_rise_pending = 1'b0;
    first_fall_pending = 1'b0;
    idle_checked = 1'b0;
    idle_frames_checked = 0;
    miso_frames_checked = 0;
    setup_frames_checked = 0;
    reads_checked = 0;
    spi_busy = 1'b0;
    watchdog_edges = 0;
    epoch_lag = 0;
    epoch_e2_time = 0.0;

    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 7.2338;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    directory = {"tests/cases/", test_name, "/"};
    $readmemh({directory, "commands.hex"}, commands);
    command = commands[0];
    if (command[255:248] != OP_CONFIG) begin
      $display("%scommands.hex does not start with a configuration line", directory);
      verdict(1'b0);
    end
    data_seed = command[191:160];
    entry_count = int'(command[127:96]);
    command_count = int'(command[95:64]);
    watchdog_edges = longint'(command[63:32]);
    u_checker.load({directory, "frames.hex"}, entry_count);

    // Choose a random phase for each lane clock
    void'($urandom(phase_seed));
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = 0.75 * period + real'($urandom_range(2999, 0)) / 1000.0 * period;
    end
    $display("run %s: period %0.4f ns, %0d commands, %0d frame entries, lane phases %0.3f %0.3f %0.3f %0.3f ns",
             test_name, period, command_count, entry_count, lane_phase[0], lane_phase[1], lane_phase[2],
             lane_phase[3]);

    for (int index = 1; index < command_count; index++) begin
      command = commands[index];
      opcode = command[255:248];
      start_time = real'(command[223:192]) * period + real'(command[247:224]) / 1000.0;
      if (start_time > $realtime) begin
        #(start_time - $realtime);
      end
      case (opcode)
        OP_NOTE: begin
          $display("CASE %s at %0.1f ns", note_text(command[191:0]), $realtime);
        end
        OP_RESET_ASSERT: begin
          if (!power_up_done && spi_cs_n) begin
            fail("first rst_n assertion before the power-up drives spi_cs_n low");
          end
          rst_n = 1'b0;
          $display("rst_n asserted at %0.3f ns", $realtime);
        end
        OP_RESET_RELEASE: begin
          release_reset(command);
        end
        OP_SPI_WRITE, OP_SPI_READ, OP_SPI_RAW: begin
          if (spi_busy) begin
            fail("command list overlaps two SPI frames");
          end
          if (!power_up_done) begin
            fail("SPI frame before the power-up of spi_cs_n ends");
          end
          spi_busy = 1'b1;
          fork
            begin
              logic [255:0] frame_command;
              frame_command = command;
              case (frame_command[255:248])
                OP_SPI_WRITE: spi_write(frame_command);
                OP_SPI_READ: spi_read(frame_command);
                default: spi_raw(frame_command);
              endcase
              spi_busy = 1'b0;
            end
          join_none
          #0;
        end
        OP_LANE_STOP: begin
          lane_stop(int'(command[191:160]), longint'($signed(command[159:128])));
        end
        OP_LANE_STOP_BEAT: begin
          lane_stop_beat(int'(command[191:160]), longint'($signed(command[159:128])), int'(command[127:96]));
        end
        OP_LANE_START: begin
          lane_start(int'(command[191:160]), longint'($signed(command[159:128])), int'(command[127:96]),
                     int'($signed(command[95:64])), int'($signed(command[63:32])));
        end
        OP_LANE_PHASE: begin
          lane_set_phase(int'(command[191:160]), command[159:128]);
        end
        OP_FIGURE_START: begin
          u_checker.figure_start();
        end
        OP_FIGURE_STOP: begin
          u_checker.figure_stop();
        end
        OP_TEST_MODE: begin
          if (rst_n) begin
            fail("test_mode changes while rst_n is high");
          end
          test_mode = command[160];
          $display("test_mode %b at %0.3f ns", test_mode, $realtime);
        end
        OP_END: begin
          finish_run();
          break;
        end
        default: begin
          fail($sformatf("unknown command %02h", opcode));
        end
      endcase
    end
    if (!finished) begin
      fail("command list ends without an end command");
      finish_run();
    end
  end

endmodule
