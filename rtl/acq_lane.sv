module acq_lane
  import acq_pkg::*;
(
  input  logic                    lane_rclk,
  input  logic                    lane_rst_n,
  input  logic                    lane_valid,
  input  logic [WORD_WIDTH-1:0]   lane_data,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]              core_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    epoch,
  input  logic                    cfg_valid,
  input  logic [3:0]              cfg_addr,
  input  logic [31:0]             cfg_data,
  output logic [15:0]             lane_status,
  output logic                    lane_idle,
  output logic                    dump_valid,
  output logic [SLOT_WIDTH-1:0]   dump_slot,
  output logic [PHASE_WIDTH-1:0]  dump_phase,
  output logic [4*BEAT_WIDTH-1:0] dump_data,
  output logic                    dump_sat,
  input  logic                    test_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // core input pins
  logic        rst_n;
  logic        epoch_pin;
  logic        cfg_valid_pin;
  logic [3:0]  cfg_addr_pin;
  logic [31:0] cfg_data_pin;

  // no reset on the pin registers, as the logic behind them is held in reset instead
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    epoch_pin <= epoch;
    cfg_valid_pin <= cfg_valid;
    cfg_addr_pin <= cfg_addr;
    cfg_data_pin <= cfg_data;
  end

  // configuration
  logic                    run_enable;
  logic [NCO_WIDTH-1:0]    carrier_a;
  logic [NCO_WIDTH-1:0]    carrier_b;
  logic [NCO_WIDTH-1:0]    code_frequency;
  logic [LFSR_WIDTH-1:0]   g1_taps;
  logic [LFSR_WIDTH-1:0]   g2_taps;
  logic [LFSR_WIDTH-1:0]   g1_init;
  logic [LFSR_WIDTH-1:0]   g2_init;
  logic [LFSR_WIDTH-1:0]   code_last;
  logic [DESKEW_WIDTH-1:0] deskew;
  logic [WINDOW_WIDTH-1:0] window_last;
  logic [SHIFT_WIDTH-1:0]  dump_shift;

  acq_lane_config u_config (
    .clk(core_clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid_pin),
    .cfg_addr(cfg_addr_pin),
    .cfg_data(cfg_data_pin),
    .run_enable(run_enable),
    .carrier_a(carrier_a),
    .carrier_b(carrier_b),
    .code_frequency(code_frequency),
    .g1_taps(g1_taps),
    .g2_taps(g2_taps),
    .g1_init(g1_init),
    .g2_init(g2_init),
    .code_last(code_last),
    .deskew(deskew),
    .window_last(window_last),
    .dump_shift(dump_shift)
  );

  // elastic buffer
  logic                                   run_request;
  logic [POINTER_WIDTH-1:0]               read_gray;
  logic [POINTER_WIDTH-1:0]               write_gray;
  logic                                   write_active;
  logic                                   write_overflow;
  logic                                   write_reset;
  logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;

  acq_lane_fifo_write u_fifo_write (
    .lane_rclk(lane_rclk),
    .lane_rst_n(lane_rst_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .run_request(run_request),
    .read_gray(read_gray),
    .write_gray(write_gray),
    .write_active(write_active),
    .write_overflow(write_overflow),
    .write_reset(write_reset),
    .entries(entries)
  );

  logic                     want_run;
  logic [WORD_WIDTH-1:0]    word;
  logic                     word_gap;
  logic [1:0]               sample_phase;
  logic                     reading;
  logic                     fault;
  logic                     buffer_empty;
  logic                     write_active_sync;
  logic                     write_reset_sync;
  logic [POINTER_WIDTH-1:0] fill_snapshot;
  logic [1:0]               phase_snapshot;

  acq_lane_fifo_read u_fifo_read (
    .clk(core_clk),
    .rst_n(rst_n),
    .want_run(want_run),
    .epoch(epoch_pin),
    .write_gray(write_gray),
    .write_active(write_active),
    .write_overflow(write_overflow),
    .write_reset(write_reset),
    .entries(entries),
    .run_request(run_request),
    .read_gray(read_gray),
    .word(word),
    .word_gap(word_gap),
    .sample_phase(sample_phase),
    .reading(reading),
    .fault(fault),
    .buffer_empty(buffer_empty),
    .write_active_sync(write_active_sync),
    .write_reset_sync(write_reset_sync),
    .fill_snapshot(fill_snapshot),
    .phase_snapshot(phase_snapshot)
  );

  // epoch and window control
  logic                  running;
  logic                  error;
  logic                  nco_start;
  logic                  code_start;
  logic                  mixer_valid;
  logic                  window_first;
  logic                  dump_load;
  logic [SLOT_WIDTH-1:0] load_slot;

  acq_lane_control u_control (
    .clk(core_clk),
    .rst_n(rst_n),
    .epoch(epoch_pin),
    .run_enable(run_enable),
    .reading(reading),
    .fault(fault),
    .window_last(window_last),
    .running(running),
    .want_run(want_run),
    .error(error),
    .nco_start(nco_start),
    .code_start(code_start),
    .mixer_valid(mixer_valid),
    .window_first(window_first),
    .dump_load(dump_load),
    .dump_slot(load_slot)
  );

  // unpack and deskew
  logic [SAMPLE_WIDTH-1:0] sample;
  logic                    gap;

  acq_unpack_deskew u_unpack_deskew (
    .clk(core_clk),
    .word(word),
    .word_gap(word_gap),
    .sample_phase(sample_phase),
    .reading(reading),
    .running(running),
    .deskew(deskew),
    .sample(sample),
    .gap(gap)
  );

  // carriers
  logic [TABLE_WIDTH-1:0]  cosine_a;
  logic [TABLE_WIDTH-1:0]  sine_a;
  logic [TABLE_WIDTH-1:0]  cosine_b;
  logic [TABLE_WIDTH-1:0]  sine_b;
  logic [SAMPLE_WIDTH-1:0] mixed_a_i;
  logic [SAMPLE_WIDTH-1:0] mixed_a_q;
  logic [SAMPLE_WIDTH-1:0] mixed_b_i;
  logic [SAMPLE_WIDTH-1:0] mixed_b_q;

  acq_carrier_nco u_carrier_nco_a (
    .clk(core_clk),
    .start(nco_start),
    .frequency(carrier_a),
    .cosine(cosine_a),
    .sine(sine_a)
  );

  acq_carrier_nco u_carrier_nco_b (
    .clk(core_clk),
    .start(nco_start),
    .frequency(carrier_b),
    .cosine(cosine_b),
    .sine(sine_b)
  );

  acq_mixer u_mixer_a (
    .clk(core_clk),
    .valid(mixer_valid),
    .sample(sample),
    .cosine(cosine_a),
    .sine(sine_a),
    .mixed_i(mixed_a_i),
    .mixed_q(mixed_a_q)
  );

  acq_mixer u_mixer_b (
    .clk(core_clk),
    .valid(mixer_valid),
    .sample(sample),
    .cosine(cosine_b),
    .sine(sine_b),
    .mixed_i(mixed_b_i),
    .mixed_q(mixed_b_q)
  );

  // code
  logic code_clear;
  logic code_advance;
  logic code_bit;

  acq_code_generator u_code_generator (
    .clk(core_clk),
    .start(code_start),
    .code_frequency(code_frequency),
    .g1_taps(g1_taps),
    .g2_taps(g2_taps),
    .g1_init(g1_init),
    .g2_init(g2_init),
    .code_last(code_last),
    .code_clear(code_clear),
    .code_advance(code_advance),
    .code_bit(code_bit)
  );

  // correlator array and dump chain
  logic                    beat_valid;
  logic [SLOT_WIDTH-1:0]   beat_slot;
  logic [PHASE_WIDTH-1:0]  beat_phase;
  logic [4*BEAT_WIDTH-1:0] beat_data;
  logic                    beat_sat;
  logic                    dump_busy;

  acq_correlator u_correlator (
    .clk(core_clk),
    .rst_n(rst_n),
    .sample_a_i(mixed_a_i),
    .sample_a_q(mixed_a_q),
    .sample_b_i(mixed_b_i),
    .sample_b_q(mixed_b_q),
    .first_ahead(window_first),
    .load(dump_load),
    .code_clear(code_clear),
    .code_advance(code_advance),
    .code_bit(code_bit),
    .slot(load_slot),
    .dump_shift(dump_shift),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_phase(beat_phase),
    .beat_data(beat_data),
    .beat_sat(beat_sat),
    .busy(dump_busy)
  );

  // core output pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_status <= '0;
      lane_idle <= 1'b0;
      dump_valid <= 1'b0;
      dump_sat <= 1'b0;
    end else begin
      lane_status <= {1'b0, phase_snapshot, fill_snapshot, 1'b0, run_enable, dump_busy, reading, write_reset_sync, gap, error, running};
      lane_idle <= !run_enable && !running && !run_request && !write_active_sync && buffer_empty && !dump_busy;
      dump_valid <= beat_valid;
      dump_sat <= beat_sat;
    end
  end

  always_ff @(posedge core_clk) begin
    dump_slot <= beat_slot;
    dump_phase <= beat_phase;
    dump_data <= beat_data;
  end

endmodule
