module acq_post (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch,
  input  logic         epoch_in_survey,
  input  logic         survey_begin,
  input  logic         survey_end,
  input  logic         take_part,
  input  logic [5:0]   mag_shift,
  input  logic         dump_valid,
  input  logic [2:0]   dump_slot,
  input  logic [5:0]   dump_phase,
  input  logic [63:0]  dump_data,
  input  logic         dump_sat,
  input  logic         lane_error,
  input  logic         lane_gap,
  input  logic         lane_dump_busy,
  output logic         list_valid,
  output logic         list_no_data,
  output logic         list_error,
  output logic         list_saturation,
  output logic [23:0]  list_phase,
  output logic [19:0]  list_bin,
  output logic [127:0] list_power,
  input  logic         list_ack,
  output logic         busy,
  output logic [31:0]  progress,
  output logic [8:0]   epochs_done
);

  logic               beat_valid;
  logic [2:0]         beat_slot;
  logic [5:0]         beat_phase;
  logic               beat_sat;
  logic               ring_write;
  logic [7:0]         ring_write_address;
  logic [127:0]       ring_write_data;
  logic               ring_read_request;
  logic [7:0]         ring_read_address;
  logic               ring_read_grant;
  logic [127:0]       ring_read_data;

  logic               fft_start;
  logic               fft_busy;
  logic               write_mode;
  logic               spectrum_valid;
  logic signed [19:0] spectrum_re;
  logic signed [19:0] spectrum_im;
  logic [5:0]         shift;
  logic               power_ahead;
  logic [31:0]        power;

  logic               accumulator_busy;
  logic               epoch_accumulated;
  logic               scan_start;
  logic               scan_step;
  logic               scan_valid;
  logic [31:0]        scan_power;
  logic [5:0]         scan_phase;
  logic [4:0]         scan_bin;
  logic               acc_sram_enable;
  logic               acc_sram_write_enable;
  logic [7:0]         acc_sram_address;
  logic [255:0]       acc_sram_write_data;
  logic [255:0]       acc_sram_read_data;

  logic               peak_start;
  logic               peak_clear;
  logic               peak_busy;
  logic               peak_done;

  acq_ring_writer u_ring_writer (
    .clk(clk),
    .rst_n(rst_n),
    .dump_valid(dump_valid),
    .dump_slot(dump_slot),
    .dump_phase(dump_phase),
    .dump_data(dump_data),
    .dump_sat(dump_sat),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_phase(beat_phase),
    .beat_sat(beat_sat),
    .write_request(ring_write),
    .write_address(ring_write_address),
    .write_data(ring_write_data)
  );

  // ring port: a dump write goes first and the transform read waits
  assign ring_read_grant = ring_read_request && !ring_write;

  acq_ring_sram u_ring_sram (
    .clk(clk),
    .enable(ring_write || ring_read_request),
    .write_enable(ring_write),
    .address(ring_write ? ring_write_address : ring_read_address),
    .write_data(ring_write_data),
    .read_data(ring_read_data)
  );

  acq_post_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .epoch(epoch),
    .epoch_in_survey(epoch_in_survey),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .take_part(take_part),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_phase(beat_phase),
    .beat_sat(beat_sat),
    .lane_error(lane_error),
    .lane_gap(lane_gap),
    .lane_dump_busy(lane_dump_busy),
    .fft_busy(fft_busy),
    .accumulator_busy(accumulator_busy),
    .epoch_accumulated(epoch_accumulated),
    .peak_busy(peak_busy),
    .peak_done(peak_done),
    .list_ack(list_ack),
    .fft_start(fft_start),
    .write_mode(write_mode),
    .peak_start(peak_start),
    .peak_clear(peak_clear),
    .list_valid(list_valid),
    .list_no_data(list_no_data),
    .list_error(list_error),
    .list_saturation(list_saturation),
    .busy(busy),
    .epochs_done(epochs_done)
  );

  acq_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .start(fft_start),
    .busy(fft_busy),
    .read_request(ring_read_request),
    .read_address(ring_read_address),
    .read_grant(ring_read_grant),
    .read_data(ring_read_data),
    .out_valid(spectrum_valid),
    .out_re(spectrum_re),
    .out_im(spectrum_im)
  );

  // magnitude shift from the register file, held locally
  always_ff @(posedge clk) begin
    shift <= mag_shift;
  end

  acq_magnitude u_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .shift(shift),
    .in_valid(spectrum_valid),
    .in_re(spectrum_re),
    .in_im(spectrum_im),
    .out_ahead(power_ahead),
    .out_power(power)
  );

  acq_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .start(fft_start),
    .write_mode(write_mode),
    .in_ahead(power_ahead),
    .in_power(power),
    .scan_start(scan_start),
    .scan_step(scan_step),
    .scan_valid(scan_valid),
    .scan_power(scan_power),
    .scan_phase(scan_phase),
    .scan_bin(scan_bin),
    .sram_enable(acc_sram_enable),
    .sram_write_enable(acc_sram_write_enable),
    .sram_address(acc_sram_address),
    .sram_write_data(acc_sram_write_data),
    .sram_read_data(acc_sram_read_data),
    .busy(accumulator_busy),
    .epoch_done(epoch_accumulated),
    .progress(progress)
  );

  acq_accumulation_sram u_accumulation_sram (
    .clk(clk),
    .enable(acc_sram_enable),
    .write_enable(acc_sram_write_enable),
    .address(acc_sram_address),
    .write_data(acc_sram_write_data),
    .read_data(acc_sram_read_data)
  );

  acq_peak_finder u_peak_finder (
    .clk(clk),
    .rst_n(rst_n),
    .start(peak_start),
    .clear(peak_clear),
    .busy(peak_busy),
    .done(peak_done),
    .scan_start(scan_start),
    .scan_step(scan_step),
    .scan_valid(scan_valid),
    .scan_power(scan_power),
    .scan_phase(scan_phase),
    .scan_bin(scan_bin),
    .list_phase(list_phase),
    .list_bin(list_bin),
    .list_power(list_power)
  );

endmodule
