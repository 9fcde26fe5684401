module acq_lane_fifo_read
  import acq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   want_run,
  input  logic                                   epoch,
  input  logic [POINTER_WIDTH-1:0]               write_gray,
  input  logic                                   write_active,
  input  logic                                   write_overflow,
  input  logic                                   write_reset,
  input  logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries,
  output logic                                   run_request,
  output logic [POINTER_WIDTH-1:0]               read_gray,
  output logic [WORD_WIDTH-1:0]                  word,
  output logic                                   word_gap,
  output logic [1:0]                             sample_phase,
  output logic                                   reading,
  output logic                                   fault,
  output logic                                   buffer_empty,
  output logic                                   write_active_sync,
  output logic                                   write_reset_sync,
  output logic [POINTER_WIDTH-1:0]               fill_snapshot,
  output logic [1:0]                             phase_snapshot
);

  localparam int SETTLE_WIDTH = 4;

  // write pointer and write-side status into the core
  logic [POINTER_WIDTH-1:0] write_sync;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic                     write_overflow_sync;

  acq_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(write_gray),
    .sync_out(write_sync)
  );

  acq_sync #(
    .WIDTH(3)
  ) u_write_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in({write_reset, write_overflow, write_active}),
    .sync_out({write_reset_sync, write_overflow_sync, write_active_sync})
  );

  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
      write_binary[bit_index] = ^(write_sync >> bit_index);
    end
  end

  // fill level and read slots
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] fill;
  logic                     read_start;
  logic                     read_due;
  logic                     read_slot;
  logic                     underflow;
  logic                     write_busy;
  logic                     stop;
  logic [SETTLE_WIDTH-1:0]  settle_count;

  assign fill = write_binary - read_pointer;
  assign buffer_empty = fill == '0;
  assign read_start = run_request && !reading && fill >= POINTER_WIDTH'(READ_START_FILL);
  assign read_due = reading && sample_phase == 2'd3;
  assign read_slot = read_start || (read_due && !buffer_empty);
  assign underflow = read_due && buffer_empty;
  assign write_busy = write_active_sync || write_overflow_sync || write_reset_sync;
  assign fault = run_request && (write_overflow_sync || write_reset_sync || underflow);
  assign stop = fault || (run_request && !want_run);

  // once the write side has stopped, the read pointer takes the write pointer, which empties the buffer
  always_comb begin
    if (!run_request && !write_busy) begin
      read_next = write_binary;
    end else if (!run_request) begin
      read_next = read_pointer;
    end else if (read_slot && !stop) begin
      read_next = read_pointer + 1'b1;
    end else begin
      read_next = read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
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

  // the request rises after 16 quiet cycles, so the rclk side holds the new read pointer
  // and a write side leaving reset has seen the request low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      settle_count <= '0;
    end else if (!run_request) begin
      if (write_busy || !want_run) begin
        settle_count <= '0;
      end else if (settle_count != '1) begin
        settle_count <= settle_count + 1'b1;
      end
      run_request <= want_run && !write_busy && settle_count == '1;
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
    end else if (read_slot) begin
      reading <= 1'b1;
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

endmodule
