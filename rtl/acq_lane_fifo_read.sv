module acq_lane_fifo_read
  import acq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   want_run,
  input  logic                                   epoch,
  input  logic [6:0]                             core_count,
  input  logic                                   calibrate,
  input  logic [POINTER_WIDTH-1:0]               write_gray,
  input  logic                                   write_active,
  input  logic                                   write_overflow,
  input  logic                                   write_refilled,
  input  logic                                   write_reset,
  input  logic                                   count_lost,
  input  logic                                   clear_done,
  input  logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries,
  output logic                                   run_request,
  output logic                                   clear_toggle,
  output logic [POINTER_WIDTH-1:0]               read_gray,
  output logic [WORD_WIDTH-1:0]                  word,
  output logic                                   word_gap,
  output logic [1:0]                             sample_phase,
  output logic                                   reading,
  output logic                                   fault,
  output logic                                   uncalibrated,
  output logic                                   write_active_sync,
  output logic                                   write_reset_sync,
  output logic [POINTER_WIDTH-1:0]               fill_snapshot,
  output logic [1:0]                             phase_snapshot
);

  localparam int SETTLE_WIDTH = 4;

  // A restart at the calibrated word needs that word and the next one seen, since the next read is
  // due within three cycles of the start, before a word written after it can be seen; and a fill
  // the write side cannot take for full: it sees the read pointer up to three reads late and flags
  // at 16.
  localparam int RESTART_FILL_MIN = 2;
  localparam int RESTART_FILL_MAX = 12;

  // write pointer and write-side status into the core
  logic [POINTER_WIDTH-1:0] write_sync;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic                     write_overflow_sync;
  logic                     write_refilled_sync;
  logic                     count_lost_sync;
  logic                     clear_done_sync;

  acq_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_gray),
    .sync_out(write_sync)
  );

  acq_sync #(
    .WIDTH(6)
  ) u_write_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in({clear_done, count_lost, write_refilled, write_reset, write_overflow, write_active}),
    .sync_out({clear_done_sync, count_lost_sync, write_refilled_sync, write_reset_sync, write_overflow_sync,
               write_active_sync})
  );

  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
      write_binary[bit_index] = ^(write_sync >> bit_index);
    end
  end

  // read schedule against core time
  // The sample entering the delay line in a cycle is the core count plus the offset. Calibration
  // stores the offset, and a start on schedule loads the word due in the next cycle at its phase.
  logic [6:0]               offset;
  logic [1:0]               start_phase;
  logic [POINTER_WIDTH-1:0] scheduled_word;
  logic                     calibrating;
  logic                     on_schedule;

  assign start_phase = 2'(core_count + offset + 7'd1);
  assign scheduled_word = POINTER_WIDTH'((core_count + offset + 7'd2) >> 2);
  assign on_schedule = !uncalibrated || calibrating;

  // fill level and read slots
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] read_step;
  logic                     read_jump;
  logic [POINTER_WIDTH-1:0] fill;
  logic                     buffer_empty;
  logic                     fill_in_range;
  logic                     word_arrived;
  logic                     start_due;
  logic                     read_start;
  logic                     misplaced;
  logic                     read_due;
  logic                     read_slot;
  logic                     underflow;
  logic                     write_busy;
  logic                     stop;
  logic                     settled;
  logic                     restart_outside;
  logic [SETTLE_WIDTH-1:0]  settle_count;

  assign fill = write_binary - read_pointer;
  assign buffer_empty = fill == '0;
  assign fill_in_range = fill >= POINTER_WIDTH'(RESTART_FILL_MIN) && fill <= POINTER_WIDTH'(RESTART_FILL_MAX);
  assign start_due = run_request && !reading && write_refilled_sync && (on_schedule || word_arrived);
  assign read_start = start_due && (!on_schedule || fill_in_range);
  assign misplaced = start_due && on_schedule && !fill_in_range;
  assign read_due = reading && sample_phase == 2'd3;
  assign read_slot = read_start || (read_due && !buffer_empty);
  assign underflow = read_due && buffer_empty;
  assign write_busy = write_active_sync || write_overflow_sync || write_reset_sync;
  assign fault = run_request && (write_overflow_sync || write_reset_sync || underflow || misplaced);
  assign stop = fault || (run_request && !want_run);

  // Off the run, the read pointer holds until the write side has stopped and then follows its
  // target, the schedule or eight words behind the write pointer. Any jump of it restarts the settling.
  logic [POINTER_WIDTH-1:0] read_target;

  assign read_target = on_schedule ? scheduled_word : write_binary - POINTER_WIDTH'(READ_START_FILL);

  always_comb begin
    if (run_request && !stop) begin
      if (read_slot) begin
        read_next = read_pointer + 1'b1;
      end else if (reading) begin
        read_next = read_pointer;
      end else begin
        read_next = read_target;
      end
    end else if (write_busy) begin
      read_next = read_pointer;
    end else begin
      read_next = read_target;
    end
  end

  assign read_step = read_next - read_pointer;
  assign read_jump = read_step > POINTER_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Eight words behind the write pointer, the pointer trails it by a cycle, so the fill reads
  // nine in the cycle in which a word becomes visible. A centred start follows that cycle, a fixed
  // time after the word's write edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_arrived <= 1'b0;
    end else begin
      word_arrived <= fill == POINTER_WIDTH'(READ_START_FILL + 1);
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // the restart jump is taken while the write side is stopped, so only running steps are Gray steps
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(run_request && $past(run_request)) || $countones(read_gray ^ $past(read_gray)) <= 1);

  // The request rises after 16 quiet cycles, so the rclk side holds the new read pointer and a
  // write side leaving reset has seen the request low. A calibrated word outside the buffer at that
  // point turns the restart into a centred one.
  assign settled = want_run && !write_busy && settle_count == '1;
  assign restart_outside = !run_request && settled && on_schedule && !fill_in_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      settle_count <= '0;
    end else if (!run_request) begin
      if (write_busy || !want_run || read_jump) begin
        settle_count <= '0;
      end else if (settle_count != '1) begin
        settle_count <= settle_count + 1'b1;
      end
      run_request <= settled && !restart_outside && !read_jump;
    end else if (stop) begin
      run_request <= 1'b0;
      settle_count <= '0;
    end
  end

  // word register and sample phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      sample_phase <= '0;
    end else if (!run_request || stop) begin
      reading <= 1'b0;
      sample_phase <= '0;
    end else if (read_start) begin
      reading <= 1'b1;
      sample_phase <= on_schedule ? start_phase : 2'd0;
    end else if (read_slot) begin
      sample_phase <= '0;
    end else if (reading) begin
      sample_phase <= sample_phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      {word_gap, word} <= entries[read_pointer[POINTER_WIDTH-2:0]];
    end
  end

  // fill and read phase seen at the epoch cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_snapshot <= '0;
      phase_snapshot <= '0;
    end else if (epoch) begin
      fill_snapshot <= fill;
      phase_snapshot <= sample_phase;
    end
  end

  // calibration
  // A deskew write stores the offset of the read schedule from the core count once the buffer reads,
  // and toggles the clear of the write side's count lost. The write side returns the toggle a cycle
  // after the clear, so the count-lost bit seen with the returned toggle is the one after it.
  logic calibrate_armed;
  logic handshake_idle;
  logic offset_store;

  assign handshake_idle = clear_done_sync == clear_toggle;
  assign offset_store = calibrate_armed && reading && handshake_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calibrate_armed <= 1'b0;
      calibrating <= 1'b0;
      clear_toggle <= 1'b0;
      uncalibrated <= 1'b1;
    end else begin
      if (calibrate) begin
        calibrate_armed <= 1'b1;
      end else if (offset_store) begin
        calibrate_armed <= 1'b0;
      end

      if (offset_store) begin
        calibrating <= 1'b1;
        clear_toggle <= !clear_toggle;
      end else if (calibrating && handshake_idle) begin
        calibrating <= 1'b0;
        uncalibrated <= count_lost_sync;
      end else if (restart_outside) begin
        calibrating <= 1'b0;
        uncalibrated <= 1'b1;
      end else if (count_lost_sync && !calibrating) begin
        uncalibrated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offset_store) begin
      offset <= {read_pointer - 1'b1, sample_phase} - core_count;
    end
  end

endmodule
