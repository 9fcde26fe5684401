module acq_lane_fifo_write
  import acq_pkg::*;
(
  input  logic                                 lane_rclk,
  input  logic                                 lane_rst_n,
  input  logic                                 lane_valid,
  input  logic [WORD_WIDTH-1:0]                lane_data,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic                                 run_request,
  input  logic                                 clear_toggle,
  input  logic [POINTER_WIDTH-1:0]             read_gray,
  output logic [POINTER_WIDTH-1:0]             write_gray,
  output logic                                 write_active,
  output logic                                 write_overflow,
  output logic                                 write_refilled,
  output logic                                 write_reset,
  output logic                                 count_lost,
  output logic                                 clear_done,
  output logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries
);

  // reset, run request and clock gate on the ungated clock
  logic write_rst_n;
  logic run_sync;
  logic write_awake;
  logic gated_rclk;

  acq_reset_sync u_lane_reset_sync (
    .clk(lane_rclk),
    .async_rst_n(lane_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_rst_n)
  );

  acq_sync u_run_request_sync (
    .clk(lane_rclk),
    .rst_n(write_rst_n),
    .async_in(run_request),
    .sync_out(run_sync)
  );

  acq_clock_gate u_rclk_gate (
    .clk(lane_rclk),
    .enable(run_sync || write_awake || !write_rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_rclk)
  );

  assign write_reset = !write_rst_n;

  // read pointer from the core
  logic [POINTER_WIDTH-1:0] read_sync;
  logic [POINTER_WIDTH-1:0] read_binary;

  acq_sync #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk(gated_rclk),
    .rst_n(write_rst_n),
    .async_in(read_gray),
    .sync_out(read_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
      read_binary[bit_index] = ^(read_sync >> bit_index);
    end
  end

  // lane pins
  logic                  valid_pin;
  logic [WORD_WIDTH-1:0] data_pin;

  always_ff @(posedge gated_rclk) begin
    valid_pin <= lane_valid;
    data_pin <= lane_data;
  end

  // write side
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] write_fill;
  logic                     full;
  logic                     write_enable;
  logic                     active_next;
  logic [3:0]               refill_count;

  assign write_fill = write_pointer - read_binary;
  assign full = write_fill[POINTER_WIDTH-1];
  assign write_enable = write_active && !full;
  assign write_next = write_pointer + 1'b1;
  assign active_next = run_sync && write_awake && !write_overflow && !(write_active && full);

  // write_awake holds back the first write until the read pointer synchronizer has a fresh value,
  // and keeps the clock gate open for the edge that clears the write side after the request falls
  always_ff @(posedge gated_rclk) begin
    if (!write_rst_n) begin
      write_awake <= 1'b0;
      write_active <= 1'b0;
      write_overflow <= 1'b0;
    end else begin
      write_awake <= run_sync;
      write_active <= active_next;
      if (!run_sync) begin
        write_overflow <= 1'b0;
      end else if (write_active && full) begin
        write_overflow <= 1'b1;
      end
    end
  end

  // every entry written since the write side started
  always_ff @(posedge gated_rclk) begin
    if (!write_rst_n || !active_next) begin
      refill_count <= '0;
      write_refilled <= 1'b0;
    end else if (write_enable) begin
      refill_count <= refill_count + 1'b1;
      if (refill_count == '1) begin
        write_refilled <= 1'b1;
      end
    end
  end

  // the write pointer counts every lane_rclk cycle, writing or not, so the words keep
  // their places against core time while the lane is off
  always_ff @(posedge lane_rclk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // count lost since the last calibration
  logic clear_sync;
  logic clear_seen;

  // the toggle synchronizer and its edge register have no reset, so that a reset
  // in the middle of a calibration cannot pass for its clear
  acq_sync u_clear_sync (
    .clk(lane_rclk),
    .rst_n(1'b1),
    .async_in(clear_toggle),
    .sync_out(clear_sync)
  );

  always_ff @(posedge lane_rclk) begin
    clear_seen <= clear_sync;
    clear_done <= clear_seen;
  end

  always_ff @(posedge lane_rclk) begin
    if (!write_rst_n) begin
      count_lost <= 1'b1;
    end else if (clear_sync != clear_seen) begin
      count_lost <= 1'b0;
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge lane_rclk) begin
    if (!write_rst_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge lane_rclk) disable iff (!write_rst_n || !reset_seen) $countones(write_gray ^ $past(write_gray)) <= 1);

  // storage, a zero word with the gap bit where lane_valid was low
  always_ff @(posedge gated_rclk) begin
    if (write_enable) begin
      entries[write_pointer[POINTER_WIDTH-2:0]] <= {!valid_pin, valid_pin ? data_pin : '0};
    end
  end

endmodule
