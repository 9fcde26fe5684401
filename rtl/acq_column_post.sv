module acq_column_post
  import acq_pkg::CODE_PHASES;
#(
  parameter int LANE = 0,
  parameter int SLOTS = 512 / CODE_PHASES < 12 ? 512 / CODE_PHASES : 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch,
  input  logic         epoch_in_survey,
  input  logic         survey_begin,
  input  logic         survey_end,
  input  logic         take_part,

  input  logic         dump_valid,
  input  logic [2:0]   dump_slot,
  input  logic [5:0]   dump_phase,
  input  logic [63:0]  dump_data,
  input  logic         dump_sat,
  input  logic         lane_error,
  input  logic         lane_gap,
  input  logic         lane_dump_busy,

  input  logic [2:0]   pass_lane,
  input  logic         ring_read,
  input  logic [7:0]   ring_address,
  input  logic [1:0]   ring_part,
  input  logic         acc_command,
  input  logic         acc_write,
  input  logic [7:0]   acc_address,
  input  logic [31:0]  acc_bin,
  input  logic [2:0]   scan_lane,
  input  logic         scan_read,
  input  logic         scan_write,
  input  logic [7:0]   scan_address,
  input  logic [31:0]  store_bin,
  input  logic         store_busy,
  input  logic         epoch_ack,
  input  logic         scan_ack,
  input  logic         pass_busy,
  output logic [31:0]  ring_data,
  output logic [31:0]  acc_data,

  output logic         epoch_request,
  output logic [3:0]   epoch_base,
  output logic         epoch_write_mode,
  output logic         scan_request,
  output logic         scan_no_data,
  output logic         list_error,
  output logic         list_saturation,
  output logic         busy,
  output logic [31:0]  progress,
  output logic [8:0]   epochs_done
);

  localparam logic [5:0] LAST_PHASE = 6'(CODE_PHASES - 1);
  localparam int WORDS = 4 * CODE_PHASES;
  localparam int SETTLE_CYCLES = 16;
  localparam int QUIET_CYCLES = 4;

  // a pass's write reaches the column while the next word's bin 3 goes out
  localparam int SPARE_BIN = 4;

  logic         ring_read_mine;
  logic [7:0]   ring_address_received;
  logic [1:0]   ring_part_received;
  logic         ring_read_now;
  logic         ring_deferred;
  logic         ring_read_done;
  logic         ring_read_seen;
  logic         ring_data_due;
  logic [31:0]  ring_sample;
  logic [1:0]   ring_part_done;
  logic         ring_write;
  logic [7:0]   ring_write_address;
  logic [127:0] ring_write_data;
  logic [127:0] ring_read_data;

  logic         acc_mine;
  logic         acc_write_received;
  logic [7:0]   acc_address_received;
  logic         scan_mine;
  logic         scan_write_received;
  logic         store_seen;
  logic         acc_write_now;
  logic [7:0]   scan_address_received;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_read_data;
  logic [7:0][31:0] word_slot;
  logic [255:0] write_word;
  logic         word_read;
  logic [7:0]   read_address;
  logic         from_spare;
  logic [31:0]  spare_bin;
  logic         extracting;
  logic [2:0]   extract_bin;

  logic         ack_received;
  logic         scan_ack_received;
  logic         pass_seen;
  logic         beat_valid;
  logic [2:0]   beat_slot;
  logic [5:0]   beat_phase;
  logic         beat_sat;
  logic [3:0]   base;
  logic [4:0]   next_base;
  logic         begin_strobe;
  logic         end_strobe;
  logic         pending_tag;
  logic         epoch_tag;
  logic         tracking;
  logic [2:0]   expected_slot;
  logic [5:0]   expected_phase;
  logic         first_beat;
  logic         in_order;
  logic         beat_in_survey;
  logic         epoch_complete;
  logic         epoch_taken;
  logic         epoch_sat;
  logic         has_data;
  logic         survey_active;
  logic         finishing;
  logic [4:0]   settle_count;
  logic [2:0]   quiet_count;
  logic         ready;

  // back-end bus, registered on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_mine <= 1'b0;
      acc_mine <= 1'b0;
      scan_mine <= 1'b0;
      store_seen <= 1'b0;
      ack_received <= 1'b0;
      scan_ack_received <= 1'b0;
      pass_seen <= 1'b0;
    end else begin
      ring_read_mine <= ring_read && pass_lane == 3'(LANE);
      acc_mine <= acc_command && pass_lane == 3'(LANE);
      scan_mine <= (scan_read || scan_write) && scan_lane == 3'(LANE);
      store_seen <= store_busy;
      ack_received <= epoch_ack;
      scan_ack_received <= scan_ack;
      pass_seen <= pass_busy;
    end
  end

  always_ff @(posedge clk) begin
    ring_address_received <= ring_address;
    ring_part_received <= ring_part;
    acc_write_received <= acc_write;
    acc_address_received <= acc_address;
    scan_address_received <= scan_address;
    scan_write_received <= scan_write;
  end

  // ring
  acq_ring_writer #(
    .SLOTS(SLOTS)
  ) u_ring_writer (
    .clk(clk),
    .dump_valid(dump_valid),
    .dump_slot(dump_slot),
    .dump_phase(dump_phase),
    .dump_data(dump_data),
    .dump_sat(dump_sat),
    .base(base),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_phase(beat_phase),
    .beat_sat(beat_sat),
    .write_request(ring_write),
    .write_address(ring_write_address),
    .write_data(ring_write_data)
  );

  // A pair of dump beats is written at once, and a transform read that meets
  // it waits a cycle. Pairs and reads each come every second cycle, so the
  // read always finds the port free then, and the address and part it needs
  // are still held.
  assign ring_read_now = (ring_read_mine && !ring_write) || ring_deferred;

  acq_ring_sram u_ring_sram (
    .clk(clk),
    .enable(ring_write || ring_read_now),
    .write_enable(ring_write),
    .address(ring_write ? ring_write_address : ring_address_received),
    .write_data(ring_write_data),
    .read_data(ring_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_deferred <= 1'b0;
      ring_read_done <= 1'b0;
      ring_read_seen <= 1'b0;
      ring_data_due <= 1'b0;
    end else begin
      ring_deferred <= ring_read_mine && ring_write;
      ring_read_done <= ring_read_now;
      ring_read_seen <= ring_read_mine;
      ring_data_due <= ring_read_seen;
    end
  end

  // the part is taken in the cycle after the read, before a write can change
  // the SRAM output, and leaves two cycles after the request whether the read waited or not
  always_ff @(posedge clk) begin
    ring_part_done <= ring_part_received;
    if (ring_read_done)
      ring_sample <= ring_read_data[32*ring_part_done +: 32];
    if (ring_data_due)
      ring_data <= ring_read_done ? ring_read_data[32*ring_part_done +: 32] : ring_sample;
  end

  // accumulation SRAM, for the pass's read-modify-writes or the peak scan's reads
  // The macro's output is valid only in the cycle after an access, so the
  // word being extracted is read again in every cycle that has no other access.
  assign word_read = (acc_mine && !acc_write_received) || (scan_mine && !scan_write_received);
  assign acc_write_now = acc_mine && acc_write_received;
  assign sram_enable = acc_mine || scan_mine || extracting;
  assign sram_write = acc_write_now || (scan_mine && scan_write_received);
  assign sram_address = acc_mine ? acc_address_received : scan_mine ? scan_address_received : read_address;

  // Updated bins shift in from the top in every cycle of the lane's pass, and
  // the words of its list after its scan, so that word 0 is in the low slot
  // after eight. Every second slot holds its
  // bin inverted: the library's flops have only an inverting output, so this
  // spares an inverter per bit between slots and at half the SRAM pins.
  always_ff @(posedge clk) begin
    if (pass_seen || store_seen) begin
      word_slot[7] <= pass_seen ? acc_bin : store_bin;
      for (int k = 0; k < 7; k++)
        word_slot[k] <= ~word_slot[k+1];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      write_word[32*k +: 32] = k % 2 == 0 ? ~word_slot[k] : word_slot[k];
  end

  acq_accumulation_sram u_accumulation_sram (
    .clk(clk),
    .enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(write_word),
    .read_data(sram_read_data)
  );

  // Bins are sent back straight from the SRAM output, one a cycle after a
  // read. A write returns the old word of its own address there, so the bin
  // due in the cycle after a write is taken from the spare register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extracting <= 1'b0;
      from_spare <= 1'b0;
    end else begin
      if (word_read)
        extracting <= 1'b1;
      else if (extract_bin == 3'd7)
        extracting <= 1'b0;
      from_spare <= acc_write_now && extracting;
    end
  end

  always_ff @(posedge clk) begin
    if (word_read)
      extract_bin <= 3'd0;
    else if (extracting)
      extract_bin <= extract_bin + 3'd1;
    if (word_read)
      read_address <= sram_address;
    if (acc_write_now)
      spare_bin <= sram_read_data[32*SPARE_BIN +: 32];
  end

  always_ff @(posedge clk) begin
    if (extracting)
      acc_data <= from_spare ? spare_bin : sram_read_data[32*extract_bin +: 32];
  end

  // epoch tagging and the ring epoch, which advances only at an eighth dump
  assign begin_strobe = epoch && survey_begin;
  assign end_strobe = epoch && survey_end;
  assign first_beat = beat_valid && beat_slot == 3'd0 && beat_phase == 6'd0;
  assign in_order = tracking && beat_slot == expected_slot && beat_phase == expected_phase;
  assign beat_in_survey = first_beat ? pending_tag : epoch_tag;
  assign epoch_complete = beat_valid && in_order && beat_slot == 3'd7 && beat_phase == LAST_PHASE;

  // An epoch is accumulated if it belongs to the survey and the lane takes
  // part when it completes it: epochs that the lane completes while it is out
  // of the survey, uncalibrated, are left out.
  assign epoch_taken = epoch_complete && epoch_tag && take_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tag <= 1'b0;
      epoch_tag <= 1'b0;
    end else begin
      if (epoch)
        pending_tag <= epoch_in_survey;
      if (first_beat)
        epoch_tag <= pending_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (beat_valid) begin
      tracking <= (first_beat || in_order) && !epoch_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (beat_phase == LAST_PHASE) begin
        expected_slot <= beat_slot + 3'd1;
        expected_phase <= 6'd0;
      end else begin
        expected_slot <= beat_slot;
        expected_phase <= beat_phase + 6'd1;
      end
    end
  end

  assign next_base = 5'(base) + 5'd8;

  always_ff @(posedge clk) begin
    if (!rst_n)
      base <= 4'd0;
    else if (epoch_complete)
      base <= next_base >= 5'(SLOTS) ? 4'(next_base - 5'(SLOTS)) : 4'(next_base);
  end

  // epoch requests to the back end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_request <= 1'b0;
      has_data <= 1'b0;
    end else begin
      if (epoch_taken)
        epoch_request <= 1'b1;
      else if (ack_received)
        epoch_request <= 1'b0;
      if (begin_strobe)
        has_data <= 1'b0;
      if (epoch_taken)
        has_data <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_taken) begin
      epoch_base <= base;
      epoch_write_mode <= !has_data;
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // the back end takes every epoch before the lane completes the next one
  request_taken_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(epoch_taken && epoch_request));
  ring_reads_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ring_read_mine && ring_read_seen));
  ring_deferred_read_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ring_deferred && (ring_write || ring_read_mine)));
  acc_port_one_user: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(acc_mine && scan_mine));
  write_at_spare_bin: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(acc_write_now && extracting) || extract_bin == 3'(SPARE_BIN - 1));
  reread_port_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !($past(acc_write_now && extracting) && (acc_mine || scan_mine)));

  // survey flags and epoch count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survey_active <= 1'b0;
      list_error <= 1'b0;
      list_saturation <= 1'b0;
    end else begin
      if (begin_strobe)
        survey_active <= 1'b1;
      else if (end_strobe)
        survey_active <= 1'b0;
      if (begin_strobe)
        list_error <= lane_error || lane_gap;
      else if (survey_active && (lane_error || lane_gap))
        list_error <= 1'b1;
      if (begin_strobe)
        list_saturation <= 1'b0;
      else if (beat_valid && beat_sat && beat_in_survey)
        list_saturation <= 1'b1;
    end
  end

  // counters, with the reset taken through the count enable so that
  // synthesis gates their clocks
  always_ff @(posedge clk) begin
    if (!rst_n || begin_strobe || (acc_write_now && acc_address_received == 8'(WORDS - 2)))
      epochs_done <= !rst_n || begin_strobe ? 9'd0 : epochs_done + 9'd1;
    if (!rst_n || (acc_write_now && acc_address_received < 8'(WORDS)))
      progress <= !rst_n ? 32'd0 : progress + 32'd8;
  end

  // end of survey, once the last dump has been processed
  assign ready = finishing
              && settle_count == 5'(SETTLE_CYCLES)
              && quiet_count == 3'(QUIET_CYCLES)
              && !beat_valid
              && !epoch_request
              && !pass_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      settle_count <= 5'd0;
      quiet_count <= 3'd0;
      scan_request <= 1'b0;
      scan_no_data <= 1'b0;
    end else begin
      if (end_strobe && take_part)
        finishing <= 1'b1;
      else if (ready)
        finishing <= 1'b0;
      if (end_strobe)
        settle_count <= 5'd0;
      else if (settle_count != 5'(SETTLE_CYCLES))
        settle_count <= settle_count + 5'd1;
      if (lane_dump_busy)
        quiet_count <= 3'd0;
      else if (quiet_count != 3'(QUIET_CYCLES))
        quiet_count <= quiet_count + 3'd1;
      if (ready)
        scan_request <= 1'b1;
      else if (scan_ack_received)
        scan_request <= 1'b0;
      if (ready)
        scan_no_data <= !has_data;
    end
  end

  assign busy = beat_valid || epoch_request || pass_seen || finishing || scan_request || scan_mine || extracting
             || store_seen;

endmodule
