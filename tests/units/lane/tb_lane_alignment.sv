module tb_lane_alignment;
  timeunit 1ns;
  timeprecision 1ps;
  import acq_pkg::*;

  localparam real RCLK_HALF = 2.0;
  localparam real WANDER_STEP = 0.020;

  // clocks and the top's part around the lane
  logic        core_clk = 1'b0;
  logic        lane_core_clk;
  logic        gate_enable = 1'b1;
  logic        gate_latch = 1'b1;
  logic        lane_rclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        lane_valid = 1'b1;
  logic [31:0] lane_data = '0;
  logic [6:0]  core_count = '0;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic [15:0] lane_status;
  logic        lane_idle;
  logic        dump_valid;
  logic [2:0]  dump_slot;
  logic [5:0]  dump_phase;
  logic [63:0] dump_data;
  logic        dump_sat;
  logic [3:0]  scan_out;

  longint      core_time = 0;
  bit          run_setting = 1'b0;
  bit          hold_open = 1'b0;
  bit          stall = 1'b0;
  int          wander_cycles = 0;
  real         wander_step = 0.0;
  longint      word_count = 0;
  int          errors = 0;
  int          failures = 0;

  always #0.5 core_clk = ~core_clk;

  always_ff @(posedge core_clk) begin
    core_time <= core_time + 1;
    core_count <= 7'(core_time + 1);
    gate_enable <= (!core_rst_n || run_setting || !lane_idle || hold_open) && !stall;
  end

  always_latch begin
    if (!core_clk) begin
      gate_latch = gate_enable;
    end
  end

  assign lane_core_clk = core_clk && gate_latch;

  // Rising edges sit half a core period off the core edges, and the wander moves them in 40 ps
  // steps, which never reach a core edge. Word n carries samples 4n to 4n + 3, modulo 256.
  initial begin
    real half;
    #1.25;
    forever begin
      lane_rclk = 1'b1;
      word_count++;
      half = RCLK_HALF;
      if (wander_cycles > 0) begin
        half = half + wander_step;
        wander_cycles--;
      end
      #(half);
      lane_rclk = 1'b0;
      for (int sample = 0; sample < 4; sample++) begin
        lane_data[8*sample+:8] = 8'(4 * (word_count + 1) + sample);
      end
      #(half);
    end
  end

  acq_lane dut (
    .lane_rclk(lane_rclk),
    .lane_rst_n(lane_rst_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .core_clk(lane_core_clk),
    .core_rst_n(core_rst_n),
    .epoch(1'b0),
    .core_count(core_count),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .lane_status(lane_status),
    .lane_idle(lane_idle),
    .dump_valid(dump_valid),
    .dump_slot(dump_slot),
    .dump_phase(dump_phase),
    .dump_data(dump_data),
    .dump_sat(dump_sat),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // The alignment is the sample entering the delay line less the core time, both modulo 256.
  // The status is sampled at lane clock edges, so a pulse counts once.
  logic [7:0] alignment;
  logic [7:0] alignment_last;
  logic       reading_last = 1'b0;
  int         start_fill = -1;

  always @(negedge core_clk) begin
    alignment_last = alignment;
    alignment = dut.u_unpack_deskew.sample_in - 8'(core_time);
    if (dut.reading && !reading_last) begin
      start_fill = int'(dut.u_fifo_read.fill);
    end
    reading_last = dut.reading;
  end

  always @(posedge lane_core_clk) begin
    if (lane_status[1]) begin
      errors++;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic report(input string name, input bit passed, input string detail);
    $display("CHECK %s %s %s", name, passed ? "PASS" : "FAIL", detail);
    failures += passed ? 0 : 1;
  endtask

  // core cycles from a deskew write leaving the bench to the fall of uncalibrated
  task automatic calibrate_time(output int delay);
    hold_open = 1'b1;
    cycles(4);
    cfg_valid <= 1'b1;
    cfg_addr <= CFG_DESKEW;
    cfg_data <= '0;
    cycles(1);
    cfg_valid <= 1'b0;
    delay = 1;
    while (lane_status[7] && delay < 1000) begin
      cycles(1);
      delay++;
    end
    hold_open = 1'b0;
  endtask

  // the gate is held open around the write, as the top does for a lane that is off
  task automatic cfg_write(input logic [3:0] address, input logic [31:0] value);
    hold_open = 1'b1;
    cycles(4);
    cfg_valid <= 1'b1;
    cfg_addr <= address;
    cfg_data <= value;
    cycles(1);
    cfg_valid <= 1'b0;
    cycles(6);
    hold_open = 1'b0;
  endtask

  task automatic lane_on();
    run_setting = 1'b1;
    cfg_write(CFG_RUN, 1);
  endtask

  task automatic lane_off();
    cfg_write(CFG_RUN, 0);
    run_setting = 1'b0;
  endtask

  // waits until the lane is idle and its core clock has stopped
  task automatic wait_gated(output bit gated);
    gated = 1'b0;
    for (int cycle = 0; cycle < 2000 && !gated; cycle++) begin
      cycles(1);
      gated = !gate_latch && lane_idle;
    end
  endtask

  task automatic wait_reading(output bit started);
    started = 1'b0;
    for (int cycle = 0; cycle < 4000 && !started; cycle++) begin
      @(negedge core_clk);
      started = dut.reading;
    end
  endtask

  // reading throughout, at one alignment
  task automatic measure(input int count, output logic [7:0] value, output bit steady);
    @(negedge core_clk);
    value = alignment;
    steady = dut.reading;
    repeat (count) begin
      @(negedge core_clk);
      steady = steady && dut.reading && alignment == value;
    end
  endtask

  // moves the recovered clock's phase, ahead for a positive time
  task automatic wander(input real ns);
    wander_step = ns > 0 ? -WANDER_STEP : WANDER_STEP;
    wander_cycles = int'((ns > 0 ? ns : -ns) / (2.0 * WANDER_STEP));
    wait (wander_cycles == 0);
  endtask

  initial begin
    logic [7:0] centred;
    logic [7:0] calibrated;
    logic [7:0] value;
    logic [7:0] recalibrated;
    bit         started;
    bit         steady;
    bit         gated;
    bit         flagged;
    bit         lined_up;
    logic [4:0] pointer_offset;
    int         errors_before;
    int         delay;

    // resets
    cycles(10);
    lane_rst_n = 1'b1;
    cycles(10);
    core_rst_n = 1'b1;
    cycles(10);
    flagged = lane_status[7];

    // calibrate: the lane starts centred and uncalibrated, and a deskew write calibrates it where it reads
    lane_on();
    wait_reading(started);
    measure(200, centred, steady);
    flagged = flagged && lane_status[7];
    calibrate_time(delay);
    cycles(100);
    measure(200, calibrated, steady);
    report("calibrate", started && steady && flagged && !lane_status[7] && calibrated == centred && delay <= 40,
           $sformatf("alignment %0d, uncalibrated after reset %0d, after the deskew write %0d, %0d cycles after it",
                     calibrated, flagged, lane_status[7], delay));

    // off, wander 3 ns, on
    lane_off();
    wait_gated(gated);
    wander(3.0);
    cycles(200);
    lane_on();
    wait_reading(started);
    measure(300, value, steady);
    report("wander_off_on", gated && started && steady && value == calibrated && !lane_status[7],
           $sformatf("alignment %0d against %0d", value, calibrated));

    // off for 2 us, many times round the pointers, then on
    lane_off();
    wait_gated(gated);
    cycles(2000);
    lane_on();
    wait_reading(started);
    measure(300, value, steady);
    report("off_on", gated && started && steady && value == calibrated && !lane_status[7],
           $sformatf("alignment %0d against %0d", value, calibrated));

    // the lane's core clock stops for 60 cycles while it reads, so the write side overflows
    errors_before = errors;
    stall = 1'b1;
    cycles(60);
    stall = 1'b0;
    cycles(20);
    wait_reading(started);
    measure(300, value, steady);
    report("overflow_restart", errors > errors_before && started && steady && value == calibrated && !lane_status[7],
           $sformatf("%0d errors, alignment %0d against %0d, uncalibrated %0d", errors - errors_before, value,
                     calibrated, lane_status[7]));

    // Write-side reset while the lane is off and its core clock stopped. The reset ends where the
    // restarted write count lines up with the old one modulo 32 words, so the fill at the resume
    // lies in range and only the count-lost bit can tell. The count restarts at the third rclk edge
    // after the release.
    lane_off();
    wait_gated(gated);
    cycles(100);
    @(negedge lane_rclk);
    pointer_offset = 5'(dut.u_fifo_write.write_pointer - 5'(word_count));
    lane_rst_n = 1'b0;
    cycles(100);
    do @(negedge lane_rclk); while (5'(word_count + 2 + longint'(pointer_offset)) != 0);
    lane_rst_n = 1'b1;
    cycles(100);
    @(negedge lane_rclk);
    lined_up = 5'(dut.u_fifo_write.write_pointer - 5'(word_count)) == pointer_offset;
    lane_on();
    wait_reading(started);
    measure(300, value, steady);
    report("write_reset_off", gated && lined_up && started && steady && lane_status[7],
           $sformatf("count lined up %0d, uncalibrated %0d, alignment %0d", lined_up, lane_status[7], value));

    cfg_write(CFG_DESKEW, 0);
    cycles(100);

    // nine words of wander while the lane reads
    errors_before = errors;
    wander(36.0);
    cycles(100);
    errors_before = errors - errors_before;
    measure(1000, value, steady);
    report("nine_words", errors_before > 0 && steady && lane_status[7] && start_fill inside {7, 8},
           $sformatf("%0d errors, uncalibrated %0d, fill %0d after the last start", errors_before, lane_status[7],
                     start_fill));

    // a deskew write calibrates the lane where it reads, and it comes back there after off and on
    cfg_write(CFG_DESKEW, 0);
    cycles(100);
    flagged = lane_status[7];
    measure(200, recalibrated, steady);
    lane_off();
    wait_gated(gated);
    wander(-3.0);
    lane_on();
    wait_reading(started);
    measure(300, value, steady);
    report("deskew_recalibrates", !flagged && gated && started && steady && value == recalibrated && !lane_status[7],
           $sformatf("uncalibrated %0d after the deskew write, alignment %0d against %0d", flagged, value,
                     recalibrated));

    // a core reset marks the lane uncalibrated
    core_rst_n = 1'b0;
    cycles(10);
    core_rst_n = 1'b1;
    cycles(10);
    report("core_reset", lane_status[7], $sformatf("uncalibrated %0d", lane_status[7]));

    $display("%s", failures == 0 ? "PASS" : $sformatf("FAIL (%0d)", failures));
    $finish;
  end

  initial begin
    #200us;
    $display("CHECK watchdog FAIL at %0t", $realtime);
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
