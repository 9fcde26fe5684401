module acq_post
  import acq_pkg::CODE_PHASES;
#(
  parameter int SLOTS = 512 / CODE_PHASES < 12 ? 512 / CODE_PHASES : 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       mag_shift,

  input  logic [7:0]       epoch_request,
  input  logic [7:0][3:0]  epoch_base,
  input  logic [7:0]       epoch_write_mode,
  input  logic [7:0]       scan_request,
  input  logic [7:0]       scan_no_data,
  input  logic [7:0]       list_error,
  input  logic [7:0]       list_saturation,
  input  logic [7:0]       take_part,
  input  logic [7:0][31:0] ring_data,
  input  logic [7:0][31:0] acc_data,

  output logic [2:0]       pass_lane,
  output logic             ring_read,
  output logic [7:0]       ring_address,
  output logic [1:0]       ring_part,
  output logic             acc_command,
  output logic             acc_write,
  output logic [7:0]       acc_address,
  output logic [31:0]      acc_bin,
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

  // cycles from a read leaving the back end to its data in the back end's
  // input register: column entry, SRAM, column output and back-end input,
  // and for the ring one cycle more, in which a read may wait for a dump write
  localparam int RING_LATENCY = 5;
  localparam int ACC_LATENCY = 4;

  // the magnitude takes three cycles, and the accumulator reads a cycle ahead of its read register
  localparam int MAGNITUDE_LATENCY = 3;
  localparam int LEAD = ACC_LATENCY + 1 - MAGNITUDE_LATENCY;

  logic               fft_start;
  logic [3:0]         fft_base;
  logic               fft_busy;
  logic               write_mode;
  logic               spectrum_early;
  logic               spectrum_valid;
  logic signed [19:0] spectrum_re;
  logic signed [19:0] spectrum_im;
  logic [5:0]         shift;
  logic               power_ahead;
  logic [31:0]        power;
  logic [7:0]         pass_select;
  logic [7:0]         scan_select;
  logic [31:0]        ring_selected;
  logic [31:0]        acc_selected;
  logic [31:0]        scan_selected;
  logic [31:0]        ring_in;
  logic [31:0]        acc_in;
  logic [31:0]        scan_in;

  logic               accumulator_busy;
  logic               accumulator_done;
  logic               peak_start;
  logic               peak_busy;
  logic               peak_done;
  logic [23:0]        peak_phase;
  logic [19:0]        peak_bin;
  logic [127:0]       peak_power;
  logic               peak_read;
  logic [7:0]         peak_address;

  acq_post_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .epoch_request(epoch_request),
    .epoch_base(epoch_base),
    .epoch_write_mode(epoch_write_mode),
    .scan_request(scan_request),
    .scan_no_data(scan_no_data),
    .lane_list_error(list_error),
    .lane_list_saturation(list_saturation),
    .take_part(take_part),
    .fft_busy(fft_busy),
    .accumulator_busy(accumulator_busy),
    .accumulator_done(accumulator_done),
    .peak_busy(peak_busy),
    .peak_done(peak_done),
    .peak_phase(peak_phase),
    .peak_bin(peak_bin),
    .peak_power(peak_power),
    .peak_read(peak_read),
    .peak_address(peak_address),
    .scan_data(scan_in),
    .fft_start(fft_start),
    .fft_base(fft_base),
    .write_mode(write_mode),
    .pass_lane(pass_lane),
    .peak_start(peak_start),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy),
    .epoch_ack(epoch_ack),
    .scan_ack(scan_ack),
    .pass_busy(pass_busy),
    .list_ack(list_ack),
    .list_request(list_request),
    .list_lane(list_lane),
    .list_ready(list_ready),
    .list_word_valid(list_word_valid),
    .list_word(list_word),
    .scan_port_busy(scan_port_busy),
    .busy(busy)
  );

  // column data, registered on arrival, through one-hot selects
  always_ff @(posedge clk) begin
    pass_select <= 8'd1 << pass_lane;
    scan_select <= 8'd1 << scan_lane;
  end

  always_comb begin
    ring_selected = 32'd0;
    acc_selected = 32'd0;
    scan_selected = 32'd0;
    for (int lane = 0; lane < 8; lane++) begin
      ring_selected |= ring_data[lane] & {32{pass_select[lane]}};
      acc_selected |= acc_data[lane] & {32{pass_select[lane]}};
      scan_selected |= acc_data[lane] & {32{scan_select[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    ring_in <= ring_selected;
    acc_in <= acc_selected;
    scan_in <= scan_selected;
  end

  acq_fft #(
    .SLOTS(SLOTS),
    .READ_LATENCY(RING_LATENCY),
    .LEAD(LEAD)
  ) u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .start(fft_start),
    .base(fft_base),
    .busy(fft_busy),
    .read_valid(ring_read),
    .read_address(ring_address),
    .read_part(ring_part),
    .read_data(ring_in),
    .out_early(spectrum_early),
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
    .in_early(spectrum_early),
    .in_ahead(power_ahead),
    .in_power(power),
    .bin_data(acc_in),
    .command_valid(acc_command),
    .command_write(acc_write),
    .command_address(acc_address),
    .bin_out(acc_bin),
    .busy(accumulator_busy),
    .done(accumulator_done)
  );

  acq_peak_finder #(
    .READ_LATENCY(ACC_LATENCY)
  ) u_peak_finder (
    .clk(clk),
    .rst_n(rst_n),
    .start(peak_start),
    .busy(peak_busy),
    .done(peak_done),
    .read_valid(peak_read),
    .read_address(peak_address),
    .bin_data(scan_in),
    .list_phase(peak_phase),
    .list_bin(peak_bin),
    .list_power(peak_power)
  );

endmodule
