module acq_post_control
  import acq_pkg::CODE_PHASES;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       epoch,
  input  logic       epoch_in_survey,
  input  logic       survey_begin,
  input  logic       survey_end,
  input  logic       take_part,
  input  logic       beat_valid,
  input  logic [2:0] beat_slot,
  input  logic [5:0] beat_phase,
  input  logic       beat_sat,
  input  logic       lane_error,
  input  logic       lane_gap,
  input  logic       lane_dump_busy,
  input  logic       fft_busy,
  input  logic       accumulator_busy,
  input  logic       epoch_accumulated,
  input  logic       peak_busy,
  input  logic       peak_done,
  input  logic       list_ack,
  output logic       fft_start,
  output logic       write_mode,
  output logic       peak_start,
  output logic       peak_clear,
  output logic       list_valid,
  output logic       list_no_data,
  output logic       list_error,
  output logic       list_saturation,
  output logic       busy,
  output logic [8:0] epochs_done
);

  localparam logic [5:0] LAST_PHASE = 6'(CODE_PHASES - 1);
  localparam int SETTLE_CYCLES = 16;
  localparam int QUIET_CYCLES = 4;

  logic       begin_strobe;
  logic       end_strobe;
  logic       pending_tag;
  logic       epoch_tag;
  logic       tracking;
  logic [2:0] expected_slot;
  logic [5:0] expected_phase;
  logic       first_beat;
  logic       in_order;
  logic       beat_in_survey;
  logic       epoch_complete;
  logic       start_now;
  logic       has_data;
  logic       survey_active;
  logic       finishing;
  logic [4:0] settle_count;
  logic [2:0] quiet_count;
  logic       ready;

  assign begin_strobe = epoch && survey_begin;
  assign end_strobe = epoch && survey_end;

  // epoch tagging
  assign first_beat = beat_valid && beat_slot == 3'd0 && beat_phase == 6'd0;
  assign in_order = tracking && beat_slot == expected_slot && beat_phase == expected_phase;
  assign beat_in_survey = first_beat ? pending_tag : epoch_tag;
  assign epoch_complete = beat_valid && in_order && beat_slot == 3'd7 && beat_phase == LAST_PHASE;
  assign start_now = epoch_complete && epoch_tag;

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

  // slot tracking, every beat of slots 0 to 7 in order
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

  // epoch start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_start <= 1'b0;
      write_mode <= 1'b0;
      has_data <= 1'b0;
    end else begin
      fft_start <= start_now;
      if (start_now)
        write_mode <= !has_data;
      if (begin_strobe)
        has_data <= 1'b0;
      if (start_now)
        has_data <= 1'b1;
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // an epoch completes at least a window after the last one started, which outlasts its transform
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !start_now || !(fft_start || fft_busy || accumulator_busy));

  // survey flags and epoch count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survey_active <= 1'b0;
      list_error <= 1'b0;
      list_saturation <= 1'b0;
      epochs_done <= 9'd0;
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
      if (begin_strobe)
        epochs_done <= 9'd0;
      else if (epoch_accumulated)
        epochs_done <= epochs_done + 9'd1;
    end
  end

  // end of survey, once the last dump has been processed
  assign ready = finishing
              && settle_count == 5'(SETTLE_CYCLES)
              && quiet_count == 3'(QUIET_CYCLES)
              && !beat_valid
              && !fft_start
              && !fft_busy
              && !accumulator_busy;
  assign peak_start = ready && has_data;
  assign peak_clear = ready && !has_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      settle_count <= 5'd0;
      quiet_count <= 3'd0;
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
    end
  end

  // list handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      list_no_data <= 1'b0;
    end else begin
      if (peak_clear || peak_done)
        list_valid <= 1'b1;
      else if (list_ack)
        list_valid <= 1'b0;
      if (ready)
        list_no_data <= !has_data;
    end
  end

  assign busy = beat_valid || fft_start || fft_busy || accumulator_busy || finishing || peak_busy || list_valid;

endmodule
