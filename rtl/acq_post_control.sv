module acq_post_control (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       epoch_request,
  input  logic [7:0][3:0]  epoch_base,
  input  logic [7:0]       epoch_write_mode,
  input  logic [7:0]       scan_request,
  input  logic [7:0]       scan_no_data,
  input  logic [7:0]       lane_list_error,
  input  logic [7:0]       lane_list_saturation,
  input  logic [7:0]       take_part,

  input  logic             fft_busy,
  input  logic             accumulator_busy,
  input  logic             accumulator_done,
  input  logic [42:0]      accumulator_total,
  input  logic             peak_busy,
  input  logic             peak_done,
  input  logic [23:0]      peak_phase,
  input  logic [19:0]      peak_bin,
  input  logic [127:0]     peak_power,

  output logic             fft_start,
  output logic [3:0]       fft_base,
  output logic             write_mode,
  output logic [2:0]       pass_lane,
  output logic             peak_start,
  output logic [42:0]      peak_total,
  output logic [2:0]       scan_lane,
  output logic [7:0]       epoch_ack,
  output logic [7:0]       scan_ack,
  output logic [7:0]       pass_busy,

  input  logic [7:0]       list_ack,
  input  logic [2:0]       list_lane,
  input  logic [1:0]       list_rank,
  output logic [7:0]       list_ready,
  output logic [45:0]      list_word,
  output logic             busy
);

  localparam int TAIL_CYCLES = 4;

  logic [7:0]       request_seen;
  logic [7:0][3:0]  base_seen;
  logic [7:0]       mode_seen;
  logic [7:0]       scan_seen;
  logic [7:0]       no_data_seen;
  logic [7:0]       error_seen;
  logic [7:0]       saturation_seen;
  logic [7:0]       take_part_seen;
  logic [7:0]       epoch_served;
  logic [7:0]       scan_served;
  logic [7:0]       epoch_pending;
  logic [7:0]       scan_pending;
  logic [2:0]       next_pass_lane;
  logic [2:0]       next_scan_lane;

  logic             pass_active;
  logic [3:0]       tail_count;
  logic [2:0]       tail_lane;
  logic             pass_free;
  logic             start_pass;
  logic             scan_active;
  logic             take_scan;
  logic             no_data_now;

  logic [42:0]      lane_total [8];
  logic [7:0]       list_valid;
  logic [7:0]       list_no_data;
  logic [23:0]      list_phase [8];
  logic [19:0]      list_bin [8];
  logic [127:0]     list_power [8];
  logic [7:0]       word_select;
  logic [3:0]       rank_select;
  logic [23:0]      lane_phase;
  logic [19:0]      lane_bin;
  logic [127:0]     lane_power;
  logic             lane_no_data;
  logic             lane_error;
  logic             lane_saturation;
  logic [42:0]      rank_entry;

  // column requests, registered again on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 8'd0;
      scan_seen <= 8'd0;
      take_part_seen <= 8'd0;
    end else begin
      request_seen <= epoch_request;
      scan_seen <= scan_request;
      take_part_seen <= take_part;
    end
  end

  always_ff @(posedge clk) begin
    base_seen <= epoch_base;
    mode_seen <= epoch_write_mode;
    no_data_seen <= scan_no_data;
    error_seen <= lane_list_error;
    saturation_seen <= lane_list_saturation;
  end

  // A request is served once and stays marked until the column has dropped
  // it, which its acknowledge does within four cycles.
  assign epoch_pending = request_seen & ~epoch_served;
  assign scan_pending = scan_seen & ~scan_served;

  always_comb begin
    next_pass_lane = 3'd0;
    next_scan_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (epoch_pending[lane])
        next_pass_lane = 3'(lane);
      if (scan_pending[lane])
        next_scan_lane = 3'(lane);
    end
  end

  // epoch passes, lowest lane first, one at a time
  assign pass_free = !pass_active && !fft_busy && !accumulator_busy;
  assign start_pass = pass_free && epoch_pending != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      tail_count <= 4'd0;
      fft_start <= 1'b0;
      epoch_served <= 8'd0;
      epoch_ack <= 8'd0;
      pass_busy <= 8'd0;
    end else begin
      fft_start <= start_pass;
      epoch_ack <= 8'd0;
      epoch_served <= epoch_served & request_seen;
      if (start_pass) begin
        pass_active <= 1'b1;
        epoch_served[next_pass_lane] <= 1'b1;
        epoch_ack[next_pass_lane] <= 1'b1;
      end else if (accumulator_done) begin
        pass_active <= 1'b0;
      end
      if (accumulator_done)
        tail_count <= 4'(TAIL_CYCLES);
      else if (tail_count != 4'd0)
        tail_count <= tail_count - 4'd1;
      for (int lane = 0; lane < 8; lane++) begin
        if (start_pass && next_pass_lane == 3'(lane))
          pass_busy[lane] <= 1'b1;
        else if (tail_count == 4'd1 && tail_lane == 3'(lane))
          pass_busy[lane] <= 1'b0;
      end
    end
  end

  // a lane's pass counts as busy until its last write has reached the column
  always_ff @(posedge clk) begin
    if (accumulator_done)
      tail_lane <= pass_lane;
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      pass_lane <= next_pass_lane;
      fft_base <= base_seen[next_pass_lane];
      write_mode <= mode_seen[next_pass_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (accumulator_done)
      lane_total[pass_lane] <= accumulator_total;
  end

  // peak scans, and lists without data, which need no scan
  assign no_data_now = scan_pending != 8'd0 && no_data_seen[next_scan_lane];
  assign take_scan = scan_pending != 8'd0 && (no_data_now || !scan_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      peak_start <= 1'b0;
      scan_served <= 8'd0;
      scan_ack <= 8'd0;
    end else begin
      peak_start <= take_scan && !no_data_now;
      scan_ack <= 8'd0;
      scan_served <= scan_served & scan_seen;
      if (take_scan) begin
        scan_served[next_scan_lane] <= 1'b1;
        scan_ack[next_scan_lane] <= 1'b1;
      end
      if (take_scan && !no_data_now)
        scan_active <= 1'b1;
      else if (peak_done)
        scan_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_scan && !no_data_now) begin
      scan_lane <= next_scan_lane;
      peak_total <= lane_total[next_scan_lane];
    end
  end

  // lists, held until the merger takes them or the lane leaves the survey
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 8'd0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (list_ack[lane] || !take_part_seen[lane])
          list_valid[lane] <= 1'b0;
        else if ((take_scan && no_data_now && next_scan_lane == 3'(lane)) || (peak_done && scan_lane == 3'(lane)))
          list_valid[lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (take_scan && no_data_now && next_scan_lane == 3'(lane))
        list_no_data[lane] <= 1'b1;
      else if (peak_done && scan_lane == 3'(lane))
        list_no_data[lane] <= 1'b0;
      if (peak_done && scan_lane == 3'(lane)) begin
        list_phase[lane] <= peak_phase;
        list_bin[lane] <= peak_bin;
        list_power[lane] <= peak_power;
      end
    end
  end

  // list word of the lane and rank asked for, two cycles after the ask;
  // a list without data reads zero
  always_ff @(posedge clk) begin
    list_ready <= list_valid;
    word_select <= 8'd1 << list_lane;
    rank_select <= 4'd1 << list_rank;
  end

  always_comb begin
    lane_phase = 24'd0;
    lane_bin = 20'd0;
    lane_power = 128'd0;
    lane_no_data = 1'b0;
    lane_error = 1'b0;
    lane_saturation = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase |= list_phase[lane] & {24{word_select[lane]}};
      lane_bin |= list_bin[lane] & {20{word_select[lane]}};
      lane_power |= list_power[lane] & {128{word_select[lane]}};
      lane_no_data |= list_no_data[lane] & word_select[lane];
      lane_error |= error_seen[lane] & word_select[lane];
      lane_saturation |= saturation_seen[lane] & word_select[lane];
    end
    rank_entry = 43'd0;
    for (int rank = 0; rank < 4; rank++)
      rank_entry |= {lane_phase[6*rank +: 6], lane_bin[5*rank +: 5], lane_power[32*rank +: 32]} & {43{rank_select[rank]}};
  end

  always_ff @(posedge clk) begin
    list_word <= {lane_no_data, lane_error, lane_saturation, lane_no_data ? 43'd0 : rank_entry};
  end

  assign busy = pass_active || tail_count != 4'd0 || scan_active || list_valid != 8'd0
             || request_seen != 8'd0 || scan_seen != 8'd0;

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // a lane is never scanned while its own pass runs
  scan_apart_from_pass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(peak_start && pass_busy[scan_lane]));

endmodule
