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
  input  logic             peak_busy,
  input  logic             peak_done,
  input  logic [23:0]      peak_phase,
  input  logic [19:0]      peak_bin,
  input  logic [127:0]     peak_power,
  input  logic             peak_read,
  input  logic [7:0]       peak_address,
  input  logic [31:0]      scan_data,

  output logic             fft_start,
  output logic [3:0]       fft_base,
  output logic             write_mode,
  output logic [2:0]       pass_lane,
  output logic             peak_start,
  output logic [2:0]       scan_lane,
  output logic             scan_read,
  output logic             scan_write,
  output logic [7:0]       scan_address,
  output logic [31:0]      store_bin,
  output logic [7:0]       store_busy,
  output logic [7:0]       epoch_ack,
  output logic [7:0]       scan_ack,
  output logic [7:0]       pass_busy,

  input  logic [7:0]       list_ack,
  input  logic             list_request,
  input  logic [2:0]       list_lane,
  output logic [7:0]       list_ready,
  output logic             list_word_valid,
  output logic [45:0]      list_word,
  output logic             scan_port_busy,
  output logic             busy
);

  localparam int TAIL_CYCLES = 4;
  localparam int READ_LATENCY = 4;

  logic [7:0]       request_seen;
  logic [7:0]       scan_seen;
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
  logic             no_scan_now;

  logic [7:0]       list_valid;
  logic [7:0]       list_no_data;
  logic             storing;
  logic [3:0]       store_count;
  logic             store_write;
  logic [2:0]       store_rank;
  logic             reading;
  logic             read_command;
  logic [3:0]       read_count;
  logic             word_due;
  logic [2:0]       word_lane;
  logic             word_no_data;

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

  // The fields that come with a request are held in the column while the
  // request is open, so they are read there without a register of their own.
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
      fft_base <= epoch_base[next_pass_lane];
      write_mode <= epoch_write_mode[next_pass_lane];
    end
  end


  // peak scans, and lists without data, which need no scan; a lane that no
  // longer takes part gets no scan, and its request is only acknowledged
  assign no_scan_now = scan_pending != 8'd0 && (scan_no_data[next_scan_lane] || !take_part_seen[next_scan_lane]);
  assign take_scan = scan_pending != 8'd0 && (no_scan_now || !scan_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      peak_start <= 1'b0;
      scan_served <= 8'd0;
      scan_ack <= 8'd0;
    end else begin
      peak_start <= take_scan && !no_scan_now;
      scan_ack <= 8'd0;
      scan_served <= scan_served & scan_seen;
      if (take_scan) begin
        scan_served[next_scan_lane] <= 1'b1;
        scan_ack[next_scan_lane] <= 1'b1;
      end
      if (take_scan && !no_scan_now)
        scan_active <= 1'b1;
      else if (store_write)
        scan_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_scan && !no_scan_now) begin
      scan_lane <= next_scan_lane;
    end else if (list_request) begin
      scan_lane <= list_lane;
    end
  end

  // A scan's list is stored in word 255 of the lane's accumulation SRAM:
  // eight words, each rank's power and then its code phase and Doppler bin.
  // The words shift into the column like a pass's bins, and the write
  // reaches the column as the eighth arrives.
  localparam logic [7:0] LIST_ADDRESS = 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing <= 1'b0;
      store_count <= 4'd0;
      store_busy <= 8'd0;
    end else begin
      if (peak_done) begin
        storing <= 1'b1;
        store_count <= 4'd0;
        store_busy <= 8'd1 << scan_lane;
      end else if (storing) begin
        store_count <= store_count + 4'd1;
        if (store_count == 4'd8) begin
          storing <= 1'b0;
          store_busy <= 8'd0;
        end
      end
    end
  end

  assign store_write = storing && store_count == 4'd7;
  assign store_rank = 3'(store_count[2:1]);

  always_ff @(posedge clk) begin
    if (storing && store_count < 4'd8)
      store_bin <= store_count[0] ? {21'd0, peak_phase[6*store_rank +: 6], peak_bin[5*store_rank +: 5]}
                                  : peak_power[32*store_rank +: 32];
  end

  // the scan port serves the peak finder, the list store and the merger's reads, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_command <= 1'b0;
      scan_write <= 1'b0;
    end else begin
      read_command <= list_request && !list_no_data[list_lane];
      scan_write <= store_write;
    end
  end

  assign scan_read = peak_read || read_command;

  // The merger reads lists over the scan port, so it waits while a scan is
  // due, runs or stores its list: it sees this in the cycle of the scan's
  // take, and until the store has left.
  assign scan_port_busy = scan_active || storing || (scan_pending & take_part_seen) != 8'd0;
  assign scan_address = read_command || scan_write ? LIST_ADDRESS : peak_address;

  // lists, held until the merger takes them or the lane leaves the survey
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 8'd0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (list_ack[lane] || !take_part_seen[lane])
          list_valid[lane] <= 1'b0;
        else if ((take_scan && no_scan_now && next_scan_lane == 3'(lane)) || (store_write && scan_lane == 3'(lane)))
          list_valid[lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (take_scan && no_scan_now && next_scan_lane == 3'(lane))
        list_no_data[lane] <= 1'b1;
      else if (peak_done && scan_lane == 3'(lane))
        list_no_data[lane] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    list_ready <= list_valid;
  end

  // list words for the merger, a word every second cycle from the stored
  // list, or four words at once for a lane without data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 4'd0;
    end else if (list_request) begin
      reading <= 1'b1;
      read_count <= 4'd0;
    end else if (reading) begin
      read_count <= read_count + 4'd1;
      if (read_count == 4'(READ_LATENCY + 8))
        reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_request) begin
      word_lane <= list_lane;
      word_no_data <= list_no_data[list_lane];
    end
  end

  // bin k of the stored list is in scan_data at read_count READ_LATENCY + k,
  // and a word is complete with each odd bin
  always_comb begin
    word_due = 1'b0;
    if (reading) begin
      if (word_no_data)
        word_due = read_count < 4'd4;
      else
        word_due = read_count >= 4'(READ_LATENCY + 1) && read_count[0] == 1'(READ_LATENCY + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      list_word_valid <= 1'b0;
    else
      list_word_valid <= word_due;
  end

  // the power of a rank comes a cycle before its code phase and bin, and
  // waits in the word's low bits
  always_ff @(posedge clk) begin
    if (word_due)
      list_word[45:32] <= {word_no_data, lane_list_error[word_lane], lane_list_saturation[word_lane],
                           word_no_data ? 11'd0 : scan_data[10:0]};
    if (word_due ? word_no_data : reading)
      list_word[31:0] <= word_due ? 32'd0 : scan_data;
  end

  assign busy = pass_active || tail_count != 4'd0 || scan_active || storing || reading || list_valid != 8'd0
             || request_seen != 8'd0 || scan_seen != 8'd0;

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // a list read never meets a scan or a store on the scan port
  list_read_apart_from_scan: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(list_request && (scan_active || storing || peak_start)));

  // a lane is never scanned while its own pass runs
  scan_apart_from_pass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(peak_start && pass_busy[scan_lane]));

endmodule
