module acq_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        epoch_strobe,

  input  logic        lane0_rclk,
  input  logic        lane0_rst_n,
  input  logic        lane0_valid,
  input  logic [31:0] lane0_data,

  input  logic        lane1_rclk,
  input  logic        lane1_rst_n,
  input  logic        lane1_valid,
  input  logic [31:0] lane1_data,

  input  logic        lane2_rclk,
  input  logic        lane2_rst_n,
  input  logic        lane2_valid,
  input  logic [31:0] lane2_data,

  input  logic        lane3_rclk,
  input  logic        lane3_rst_n,
  input  logic        lane3_valid,
  input  logic [31:0] lane3_data,

  input  logic        lane4_rclk,
  input  logic        lane4_rst_n,
  input  logic        lane4_valid,
  input  logic [31:0] lane4_data,

  input  logic        lane5_rclk,
  input  logic        lane5_rst_n,
  input  logic        lane5_valid,
  input  logic [31:0] lane5_data,

  input  logic        lane6_rclk,
  input  logic        lane6_rst_n,
  input  logic        lane6_valid,
  input  logic [31:0] lane6_data,

  input  logic        lane7_rclk,
  input  logic        lane7_rst_n,
  input  logic        lane7_valid,
  input  logic [31:0] lane7_data,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  logic             core_clock;
  logic             apb_clock;
  logic             core_reset_n;
  logic             north_reset_n;
  logic             back_end_reset_n;
  logic             apb_reset_n;

  logic             request;
  logic [9:0]       request_address;
  logic             request_write;
  logic [31:0]      request_data;
  logic             acknowledge;
  logic [31:0]      response_data;
  logic             response_error;
  logic             core_reset_status;
  logic             core_reset_acknowledge;

  logic             survey_epoch;
  logic [3:0]       pair_epoch;
  logic [3:0][6:0]  pair_count;
  logic             survey_start;
  logic             survey_busy;
  logic [7:0]       survey_number;
  logic             lists_due;
  logic [7:0]       take_part;
  logic             survey_begin;
  logic             survey_end;
  logic             epoch_in_survey;
  logic [8:0]       epochs;
  logic [7:0]       lane_enable;
  logic [5:0]       mag_shift;
  logic [7:0]       hold;
  logic [7:0]       cfg_valid;
  logic [3:0]       cfg_address;
  logic [31:0]      cfg_data;
  logic [3:0]       read_offset;

  logic             merge_done;
  logic             overrun;
  logic [7:0]       list_ack;
  logic             list_request;
  logic             scan_port_busy;
  logic [2:0]       list_lane;
  logic [7:0]       list_ready;
  logic             list_word_valid;
  logic [45:0]      list_word;
  logic             push;
  logic [2:0]       push_lane;
  logic             push_last;
  logic [45:0]      push_word;
  logic             fifo_empty;

  logic [7:0]       lane_rclk;
  logic [7:0]       lane_clock;
  logic [7:0]       post_clock;
  logic [7:0]       lane_gate_enable;
  logic [7:0]       post_gate_enable;
  logic [7:0]       lane_reset_n;
  logic [7:0]       lane_epoch;
  logic [7:0][6:0]  lane_core_count;
  logic [7:0]       lane_cfg_valid;
  logic [7:0][3:0]  lane_cfg_address;
  logic [7:0][31:0] lane_cfg_data;
  logic [7:0][15:0] lane_status;
  logic [7:0]       lane_idle;
  logic [7:0]       dump_valid;
  logic [7:0][2:0]  dump_slot;
  logic [7:0][5:0]  dump_phase;
  logic [7:0][63:0] dump_data;
  logic [7:0]       dump_sat;

  logic [7:0]       post_epoch;
  logic [7:0]       post_survey_begin;
  logic [7:0]       post_survey_end;
  logic [7:0]       post_epoch_in_survey;
  logic [7:0]       post_take_part;
  logic [7:0]       post_lane_error;
  logic [7:0]       post_lane_gap;
  logic [7:0]       post_lane_dump_busy;
  logic [7:0]       post_busy;
  logic [7:0][31:0] progress;
  logic [7:0][8:0]  epochs_done;

  logic [7:0][31:0] column_read_data;
  logic [7:0]       column_error;
  logic [7:0]       column_gap;
  logic [7:0]       column_saturation;
  logic [7:0]       column_idle;
  logic [7:0]       column_running;
  logic [7:0]       column_uncalibrated;

  logic             back_end_clock;
  logic             back_end_gate_enable;
  logic             back_end_busy;
  logic [7:0]       epoch_request;
  logic [7:0][3:0]  epoch_base;
  logic [7:0]       epoch_write_mode;
  logic [7:0]       scan_request;
  logic [7:0]       scan_no_data;
  logic [7:0]       list_error;
  logic [7:0]       list_saturation;
  logic [7:0][31:0] ring_data;
  logic [7:0][31:0] acc_data;
  logic [2:0]       pass_lane;
  logic             ring_read;
  logic [7:0]       ring_address;
  logic [1:0]       ring_part;
  logic             acc_command;
  logic             acc_write;
  logic [7:0]       acc_address;
  logic [31:0]      acc_bin;
  logic [2:0]       scan_lane;
  logic             scan_read;
  logic             scan_write;
  logic [7:0]       scan_address;
  logic [31:0]      store_bin;
  logic [7:0]       store_busy;
  logic [7:0]       epoch_ack;
  logic [7:0]       scan_ack;
  logic [7:0]       pass_busy;
  logic [3:0]       unused_top_scan_in;

  // clock roots
  acq_clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(core_clock)
  );

  acq_clock_mux u_apb_clock_mux (
    .clk_func(apb_pclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(apb_clock)
  );

  // reset synchronizers
  acq_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  acq_reset_sync u_apb_reset_sync (
    .clk(apb_clock),
    .async_rst_n(apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_reset_n)
  );

  // the synchronized core reset is registered once more for the north band,
  // and twice in each column on its way to the lane and the back end, so that
  // it reaches the far columns in time with the same depth for every lane
  always_ff @(posedge core_clock) begin
    north_reset_n <= core_reset_n;
    back_end_reset_n <= north_reset_n;
  end

  // epoch strobe
  acq_epoch_distribution u_epoch_distribution (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .epoch_strobe(epoch_strobe),
    .survey_epoch(survey_epoch),
    .pair_epoch(pair_epoch),
    .pair_count(pair_count)
  );

  // registers
  acq_apb_slave u_apb_slave (
    .clk(apb_clock),
    .rst_n(apb_reset_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_reset_status(core_reset_status),
    .core_reset_acknowledge(core_reset_acknowledge)
  );

  acq_register_file u_register_file (
    .clk(core_clock),
    .rst_n(north_reset_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_reset_status(core_reset_status),
    .core_reset_acknowledge(core_reset_acknowledge),
    .survey_busy(survey_busy),
    .survey_number(survey_number),
    .survey_end_clear(survey_end),
    .overrun(overrun),
    .survey_start(survey_start),
    .epochs(epochs),
    .lane_enable(lane_enable),
    .mag_shift(mag_shift),
    .hold(hold),
    .cfg_valid(cfg_valid),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_read_data(column_read_data),
    .lane_error(column_error),
    .lane_gap(column_gap),
    .lane_saturation(column_saturation),
    .lane_idle(column_idle),
    .lane_running(column_running)
  );

  // surveys and results
  acq_survey_control u_survey_control (
    .clk(core_clock),
    .rst_n(north_reset_n),
    .epoch(survey_epoch),
    .start(survey_start),
    .epochs(epochs),
    .lane_enable(lane_enable),
    .lane_uncalibrated(column_uncalibrated),
    .list_ack(list_ack),
    .merge_done(merge_done),
    .busy(survey_busy),
    .survey_number(survey_number),
    .lists_due(lists_due),
    .take_part(take_part),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey)
  );

  acq_result_merger u_result_merger (
    .clk(core_clock),
    .rst_n(north_reset_n),
    .lists_due(lists_due),
    .scan_port_busy(scan_port_busy),
    .take_part(take_part),
    .list_valid(list_ready),
    .list_word_valid(list_word_valid),
    .list_word(list_word),
    .fifo_empty(fifo_empty),
    .merge_done(merge_done),
    .overrun(overrun),
    .list_ack(list_ack),
    .list_request(list_request),
    .list_lane(list_lane),
    .push(push),
    .push_lane(push_lane),
    .push_last(push_last),
    .push_word(push_word)
  );

  // res_valid falls as soon as the core reset pin is asserted
  acq_result_fifo u_result_fifo (
    .clk(core_clock),
    .rst_n(north_reset_n),
    .port_enable(core_reset_n),
    .push(push),
    .push_lane(push_lane),
    .push_last(push_last),
    .push_word(push_word),
    .survey_number(survey_number),
    .empty(fifo_empty),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // the top's own chains are stitched by the scan stage
  assign scan_out[35:32] = 4'd0;
  assign unused_top_scan_in = scan_in[35:32];

  // shared back end
  // its gate stays open while any lane has an epoch to process or a list not
  // yet taken, and opens a cycle before its reset reaches it
  always_ff @(posedge core_clock) begin
    if (!north_reset_n)
      back_end_gate_enable <= 1'b1;
    else
      back_end_gate_enable <= take_part != 8'd0 || back_end_busy || epoch_request != 8'd0 || scan_request != 8'd0
                           || survey_begin || survey_end;
  end

  acq_clock_gate u_post_gate (
    .clk(core_clock),
    .enable(back_end_gate_enable),
    .test_enable(scan_en),
    .gated_clk(back_end_clock)
  );

  acq_post u_post (
    .clk(back_end_clock),
    .rst_n(back_end_reset_n),
    .mag_shift(mag_shift),
    .epoch_request(epoch_request),
    .epoch_base(epoch_base),
    .epoch_write_mode(epoch_write_mode),
    .scan_request(scan_request),
    .scan_no_data(scan_no_data),
    .list_error(list_error),
    .list_saturation(list_saturation),
    .take_part(take_part),
    .ring_data(ring_data),
    .acc_data(acc_data),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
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
    .busy(back_end_busy)
  );

  // lane 0
  acq_clock_mux u_rclk_mux0 (
    .clk_func(lane0_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[0])
  );

  acq_column #(
    .LANE(0)
  ) u_column0 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[0]),
    .epoch(pair_epoch[0]),
    .core_count(pair_count[0]),
    .lane_epoch(lane_epoch[0]),
    .lane_core_count(lane_core_count[0]),
    .post_epoch(post_epoch[0]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[0]),
    .post_survey_begin(post_survey_begin[0]),
    .post_survey_end(post_survey_end[0]),
    .post_epoch_in_survey(post_epoch_in_survey[0]),
    .post_take_part(post_take_part[0]),
    .enabled(lane_enable[0]),
    .hold(hold[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[0]),
    .lane_cfg_address(lane_cfg_address[0]),
    .lane_cfg_data(lane_cfg_data[0]),
    .read_data(column_read_data[0]),
    .lane_status(lane_status[0]),
    .lane_idle(lane_idle[0]),
    .dump_valid(dump_valid[0]),
    .dump_sat(dump_sat[0]),
    .post_lane_error(post_lane_error[0]),
    .post_lane_gap(post_lane_gap[0]),
    .post_lane_dump_busy(post_lane_dump_busy[0]),
    .error(column_error[0]),
    .gap(column_gap[0]),
    .saturation(column_saturation[0]),
    .idle(column_idle[0]),
    .running(column_running[0]),
    .uncalibrated(column_uncalibrated[0]),
    .post_busy(post_busy[0]),
    .progress(progress[0]),
    .epochs_done(epochs_done[0]),
    .lane_gate_enable(lane_gate_enable[0]),
    .post_gate_enable(post_gate_enable[0])
  );

  acq_clock_gate u_lane_gate0 (
    .clk(core_clock),
    .enable(lane_gate_enable[0]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[0])
  );

  acq_clock_gate u_post_gate0 (
    .clk(core_clock),
    .enable(post_gate_enable[0]),
    .test_enable(scan_en),
    .gated_clk(post_clock[0])
  );

  acq_lane u_lane0 (
    .lane_rclk(lane_rclk[0]),
    .lane_rst_n(lane0_rst_n),
    .lane_valid(lane0_valid),
    .lane_data(lane0_data),
    .core_clk(lane_clock[0]),
    .core_rst_n(lane_reset_n[0]),
    .core_count(lane_core_count[0]),
    .epoch(lane_epoch[0]),
    .cfg_valid(lane_cfg_valid[0]),
    .cfg_addr(lane_cfg_address[0]),
    .cfg_data(lane_cfg_data[0]),
    .lane_status(lane_status[0]),
    .lane_idle(lane_idle[0]),
    .dump_valid(dump_valid[0]),
    .dump_slot(dump_slot[0]),
    .dump_phase(dump_phase[0]),
    .dump_data(dump_data[0]),
    .dump_sat(dump_sat[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  acq_column_post #(
    .LANE(0)
  ) u_post0 (
    .clk(post_clock[0]),
    .rst_n(lane_reset_n[0]),
    .epoch(post_epoch[0]),
    .epoch_in_survey(post_epoch_in_survey[0]),
    .survey_begin(post_survey_begin[0]),
    .survey_end(post_survey_end[0]),
    .take_part(post_take_part[0]),
    .dump_valid(dump_valid[0]),
    .dump_slot(dump_slot[0]),
    .dump_phase(dump_phase[0]),
    .dump_data(dump_data[0]),
    .dump_sat(dump_sat[0]),
    .lane_error(post_lane_error[0]),
    .lane_gap(post_lane_gap[0]),
    .lane_dump_busy(post_lane_dump_busy[0]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[0]),
    .epoch_ack(epoch_ack[0]),
    .scan_ack(scan_ack[0]),
    .pass_busy(pass_busy[0]),
    .ring_data(ring_data[0]),
    .acc_data(acc_data[0]),
    .epoch_request(epoch_request[0]),
    .epoch_base(epoch_base[0]),
    .epoch_write_mode(epoch_write_mode[0]),
    .scan_request(scan_request[0]),
    .scan_no_data(scan_no_data[0]),
    .list_error(list_error[0]),
    .list_saturation(list_saturation[0]),
    .busy(post_busy[0]),
    .progress(progress[0]),
    .epochs_done(epochs_done[0])
  );

  // lane 1
  acq_clock_mux u_rclk_mux1 (
    .clk_func(lane1_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[1])
  );

  acq_column #(
    .LANE(1)
  ) u_column1 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[1]),
    .epoch(pair_epoch[0]),
    .core_count(pair_count[0]),
    .lane_epoch(lane_epoch[1]),
    .lane_core_count(lane_core_count[1]),
    .post_epoch(post_epoch[1]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[1]),
    .post_survey_begin(post_survey_begin[1]),
    .post_survey_end(post_survey_end[1]),
    .post_epoch_in_survey(post_epoch_in_survey[1]),
    .post_take_part(post_take_part[1]),
    .enabled(lane_enable[1]),
    .hold(hold[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[1]),
    .lane_cfg_address(lane_cfg_address[1]),
    .lane_cfg_data(lane_cfg_data[1]),
    .read_data(column_read_data[1]),
    .lane_status(lane_status[1]),
    .lane_idle(lane_idle[1]),
    .dump_valid(dump_valid[1]),
    .dump_sat(dump_sat[1]),
    .post_lane_error(post_lane_error[1]),
    .post_lane_gap(post_lane_gap[1]),
    .post_lane_dump_busy(post_lane_dump_busy[1]),
    .error(column_error[1]),
    .gap(column_gap[1]),
    .saturation(column_saturation[1]),
    .idle(column_idle[1]),
    .running(column_running[1]),
    .uncalibrated(column_uncalibrated[1]),
    .post_busy(post_busy[1]),
    .progress(progress[1]),
    .epochs_done(epochs_done[1]),
    .lane_gate_enable(lane_gate_enable[1]),
    .post_gate_enable(post_gate_enable[1])
  );

  acq_clock_gate u_lane_gate1 (
    .clk(core_clock),
    .enable(lane_gate_enable[1]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[1])
  );

  acq_clock_gate u_post_gate1 (
    .clk(core_clock),
    .enable(post_gate_enable[1]),
    .test_enable(scan_en),
    .gated_clk(post_clock[1])
  );

  acq_lane u_lane1 (
    .lane_rclk(lane_rclk[1]),
    .lane_rst_n(lane1_rst_n),
    .lane_valid(lane1_valid),
    .lane_data(lane1_data),
    .core_clk(lane_clock[1]),
    .core_rst_n(lane_reset_n[1]),
    .core_count(lane_core_count[1]),
    .epoch(lane_epoch[1]),
    .cfg_valid(lane_cfg_valid[1]),
    .cfg_addr(lane_cfg_address[1]),
    .cfg_data(lane_cfg_data[1]),
    .lane_status(lane_status[1]),
    .lane_idle(lane_idle[1]),
    .dump_valid(dump_valid[1]),
    .dump_slot(dump_slot[1]),
    .dump_phase(dump_phase[1]),
    .dump_data(dump_data[1]),
    .dump_sat(dump_sat[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  acq_column_post #(
    .LANE(1)
  ) u_post1 (
    .clk(post_clock[1]),
    .rst_n(lane_reset_n[1]),
    .epoch(post_epoch[1]),
    .epoch_in_survey(post_epoch_in_survey[1]),
    .survey_begin(post_survey_begin[1]),
    .survey_end(post_survey_end[1]),
    .take_part(post_take_part[1]),
    .dump_valid(dump_valid[1]),
    .dump_slot(dump_slot[1]),
    .dump_phase(dump_phase[1]),
    .dump_data(dump_data[1]),
    .dump_sat(dump_sat[1]),
    .lane_error(post_lane_error[1]),
    .lane_gap(post_lane_gap[1]),
    .lane_dump_busy(post_lane_dump_busy[1]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[1]),
    .epoch_ack(epoch_ack[1]),
    .scan_ack(scan_ack[1]),
    .pass_busy(pass_busy[1]),
    .ring_data(ring_data[1]),
    .acc_data(acc_data[1]),
    .epoch_request(epoch_request[1]),
    .epoch_base(epoch_base[1]),
    .epoch_write_mode(epoch_write_mode[1]),
    .scan_request(scan_request[1]),
    .scan_no_data(scan_no_data[1]),
    .list_error(list_error[1]),
    .list_saturation(list_saturation[1]),
    .busy(post_busy[1]),
    .progress(progress[1]),
    .epochs_done(epochs_done[1])
  );

  // lane 2
  acq_clock_mux u_rclk_mux2 (
    .clk_func(lane2_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[2])
  );

  acq_column #(
    .LANE(2)
  ) u_column2 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[2]),
    .epoch(pair_epoch[1]),
    .core_count(pair_count[1]),
    .lane_epoch(lane_epoch[2]),
    .lane_core_count(lane_core_count[2]),
    .post_epoch(post_epoch[2]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[2]),
    .post_survey_begin(post_survey_begin[2]),
    .post_survey_end(post_survey_end[2]),
    .post_epoch_in_survey(post_epoch_in_survey[2]),
    .post_take_part(post_take_part[2]),
    .enabled(lane_enable[2]),
    .hold(hold[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[2]),
    .lane_cfg_address(lane_cfg_address[2]),
    .lane_cfg_data(lane_cfg_data[2]),
    .read_data(column_read_data[2]),
    .lane_status(lane_status[2]),
    .lane_idle(lane_idle[2]),
    .dump_valid(dump_valid[2]),
    .dump_sat(dump_sat[2]),
    .post_lane_error(post_lane_error[2]),
    .post_lane_gap(post_lane_gap[2]),
    .post_lane_dump_busy(post_lane_dump_busy[2]),
    .error(column_error[2]),
    .gap(column_gap[2]),
    .saturation(column_saturation[2]),
    .idle(column_idle[2]),
    .running(column_running[2]),
    .uncalibrated(column_uncalibrated[2]),
    .post_busy(post_busy[2]),
    .progress(progress[2]),
    .epochs_done(epochs_done[2]),
    .lane_gate_enable(lane_gate_enable[2]),
    .post_gate_enable(post_gate_enable[2])
  );

  acq_clock_gate u_lane_gate2 (
    .clk(core_clock),
    .enable(lane_gate_enable[2]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[2])
  );

  acq_clock_gate u_post_gate2 (
    .clk(core_clock),
    .enable(post_gate_enable[2]),
    .test_enable(scan_en),
    .gated_clk(post_clock[2])
  );

  acq_lane u_lane2 (
    .lane_rclk(lane_rclk[2]),
    .lane_rst_n(lane2_rst_n),
    .lane_valid(lane2_valid),
    .lane_data(lane2_data),
    .core_clk(lane_clock[2]),
    .core_rst_n(lane_reset_n[2]),
    .core_count(lane_core_count[2]),
    .epoch(lane_epoch[2]),
    .cfg_valid(lane_cfg_valid[2]),
    .cfg_addr(lane_cfg_address[2]),
    .cfg_data(lane_cfg_data[2]),
    .lane_status(lane_status[2]),
    .lane_idle(lane_idle[2]),
    .dump_valid(dump_valid[2]),
    .dump_slot(dump_slot[2]),
    .dump_phase(dump_phase[2]),
    .dump_data(dump_data[2]),
    .dump_sat(dump_sat[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  acq_column_post #(
    .LANE(2)
  ) u_post2 (
    .clk(post_clock[2]),
    .rst_n(lane_reset_n[2]),
    .epoch(post_epoch[2]),
    .epoch_in_survey(post_epoch_in_survey[2]),
    .survey_begin(post_survey_begin[2]),
    .survey_end(post_survey_end[2]),
    .take_part(post_take_part[2]),
    .dump_valid(dump_valid[2]),
    .dump_slot(dump_slot[2]),
    .dump_phase(dump_phase[2]),
    .dump_data(dump_data[2]),
    .dump_sat(dump_sat[2]),
    .lane_error(post_lane_error[2]),
    .lane_gap(post_lane_gap[2]),
    .lane_dump_busy(post_lane_dump_busy[2]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[2]),
    .epoch_ack(epoch_ack[2]),
    .scan_ack(scan_ack[2]),
    .pass_busy(pass_busy[2]),
    .ring_data(ring_data[2]),
    .acc_data(acc_data[2]),
    .epoch_request(epoch_request[2]),
    .epoch_base(epoch_base[2]),
    .epoch_write_mode(epoch_write_mode[2]),
    .scan_request(scan_request[2]),
    .scan_no_data(scan_no_data[2]),
    .list_error(list_error[2]),
    .list_saturation(list_saturation[2]),
    .busy(post_busy[2]),
    .progress(progress[2]),
    .epochs_done(epochs_done[2])
  );

  // lane 3
  acq_clock_mux u_rclk_mux3 (
    .clk_func(lane3_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[3])
  );

  acq_column #(
    .LANE(3)
  ) u_column3 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[3]),
    .epoch(pair_epoch[1]),
    .core_count(pair_count[1]),
    .lane_epoch(lane_epoch[3]),
    .lane_core_count(lane_core_count[3]),
    .post_epoch(post_epoch[3]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[3]),
    .post_survey_begin(post_survey_begin[3]),
    .post_survey_end(post_survey_end[3]),
    .post_epoch_in_survey(post_epoch_in_survey[3]),
    .post_take_part(post_take_part[3]),
    .enabled(lane_enable[3]),
    .hold(hold[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[3]),
    .lane_cfg_address(lane_cfg_address[3]),
    .lane_cfg_data(lane_cfg_data[3]),
    .read_data(column_read_data[3]),
    .lane_status(lane_status[3]),
    .lane_idle(lane_idle[3]),
    .dump_valid(dump_valid[3]),
    .dump_sat(dump_sat[3]),
    .post_lane_error(post_lane_error[3]),
    .post_lane_gap(post_lane_gap[3]),
    .post_lane_dump_busy(post_lane_dump_busy[3]),
    .error(column_error[3]),
    .gap(column_gap[3]),
    .saturation(column_saturation[3]),
    .idle(column_idle[3]),
    .running(column_running[3]),
    .uncalibrated(column_uncalibrated[3]),
    .post_busy(post_busy[3]),
    .progress(progress[3]),
    .epochs_done(epochs_done[3]),
    .lane_gate_enable(lane_gate_enable[3]),
    .post_gate_enable(post_gate_enable[3])
  );

  acq_clock_gate u_lane_gate3 (
    .clk(core_clock),
    .enable(lane_gate_enable[3]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[3])
  );

  acq_clock_gate u_post_gate3 (
    .clk(core_clock),
    .enable(post_gate_enable[3]),
    .test_enable(scan_en),
    .gated_clk(post_clock[3])
  );

  acq_lane u_lane3 (
    .lane_rclk(lane_rclk[3]),
    .lane_rst_n(lane3_rst_n),
    .lane_valid(lane3_valid),
    .lane_data(lane3_data),
    .core_clk(lane_clock[3]),
    .core_rst_n(lane_reset_n[3]),
    .core_count(lane_core_count[3]),
    .epoch(lane_epoch[3]),
    .cfg_valid(lane_cfg_valid[3]),
    .cfg_addr(lane_cfg_address[3]),
    .cfg_data(lane_cfg_data[3]),
    .lane_status(lane_status[3]),
    .lane_idle(lane_idle[3]),
    .dump_valid(dump_valid[3]),
    .dump_slot(dump_slot[3]),
    .dump_phase(dump_phase[3]),
    .dump_data(dump_data[3]),
    .dump_sat(dump_sat[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  acq_column_post #(
    .LANE(3)
  ) u_post3 (
    .clk(post_clock[3]),
    .rst_n(lane_reset_n[3]),
    .epoch(post_epoch[3]),
    .epoch_in_survey(post_epoch_in_survey[3]),
    .survey_begin(post_survey_begin[3]),
    .survey_end(post_survey_end[3]),
    .take_part(post_take_part[3]),
    .dump_valid(dump_valid[3]),
    .dump_slot(dump_slot[3]),
    .dump_phase(dump_phase[3]),
    .dump_data(dump_data[3]),
    .dump_sat(dump_sat[3]),
    .lane_error(post_lane_error[3]),
    .lane_gap(post_lane_gap[3]),
    .lane_dump_busy(post_lane_dump_busy[3]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[3]),
    .epoch_ack(epoch_ack[3]),
    .scan_ack(scan_ack[3]),
    .pass_busy(pass_busy[3]),
    .ring_data(ring_data[3]),
    .acc_data(acc_data[3]),
    .epoch_request(epoch_request[3]),
    .epoch_base(epoch_base[3]),
    .epoch_write_mode(epoch_write_mode[3]),
    .scan_request(scan_request[3]),
    .scan_no_data(scan_no_data[3]),
    .list_error(list_error[3]),
    .list_saturation(list_saturation[3]),
    .busy(post_busy[3]),
    .progress(progress[3]),
    .epochs_done(epochs_done[3])
  );

  // lane 4
  acq_clock_mux u_rclk_mux4 (
    .clk_func(lane4_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[4])
  );

  acq_column #(
    .LANE(4)
  ) u_column4 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[4]),
    .epoch(pair_epoch[2]),
    .core_count(pair_count[2]),
    .lane_epoch(lane_epoch[4]),
    .lane_core_count(lane_core_count[4]),
    .post_epoch(post_epoch[4]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[4]),
    .post_survey_begin(post_survey_begin[4]),
    .post_survey_end(post_survey_end[4]),
    .post_epoch_in_survey(post_epoch_in_survey[4]),
    .post_take_part(post_take_part[4]),
    .enabled(lane_enable[4]),
    .hold(hold[4]),
    .cfg_valid(cfg_valid[4]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[4]),
    .lane_cfg_address(lane_cfg_address[4]),
    .lane_cfg_data(lane_cfg_data[4]),
    .read_data(column_read_data[4]),
    .lane_status(lane_status[4]),
    .lane_idle(lane_idle[4]),
    .dump_valid(dump_valid[4]),
    .dump_sat(dump_sat[4]),
    .post_lane_error(post_lane_error[4]),
    .post_lane_gap(post_lane_gap[4]),
    .post_lane_dump_busy(post_lane_dump_busy[4]),
    .error(column_error[4]),
    .gap(column_gap[4]),
    .saturation(column_saturation[4]),
    .idle(column_idle[4]),
    .running(column_running[4]),
    .uncalibrated(column_uncalibrated[4]),
    .post_busy(post_busy[4]),
    .progress(progress[4]),
    .epochs_done(epochs_done[4]),
    .lane_gate_enable(lane_gate_enable[4]),
    .post_gate_enable(post_gate_enable[4])
  );

  acq_clock_gate u_lane_gate4 (
    .clk(core_clock),
    .enable(lane_gate_enable[4]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[4])
  );

  acq_clock_gate u_post_gate4 (
    .clk(core_clock),
    .enable(post_gate_enable[4]),
    .test_enable(scan_en),
    .gated_clk(post_clock[4])
  );

  acq_lane u_lane4 (
    .lane_rclk(lane_rclk[4]),
    .lane_rst_n(lane4_rst_n),
    .lane_valid(lane4_valid),
    .lane_data(lane4_data),
    .core_clk(lane_clock[4]),
    .core_rst_n(lane_reset_n[4]),
    .core_count(lane_core_count[4]),
    .epoch(lane_epoch[4]),
    .cfg_valid(lane_cfg_valid[4]),
    .cfg_addr(lane_cfg_address[4]),
    .cfg_data(lane_cfg_data[4]),
    .lane_status(lane_status[4]),
    .lane_idle(lane_idle[4]),
    .dump_valid(dump_valid[4]),
    .dump_slot(dump_slot[4]),
    .dump_phase(dump_phase[4]),
    .dump_data(dump_data[4]),
    .dump_sat(dump_sat[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  acq_column_post #(
    .LANE(4)
  ) u_post4 (
    .clk(post_clock[4]),
    .rst_n(lane_reset_n[4]),
    .epoch(post_epoch[4]),
    .epoch_in_survey(post_epoch_in_survey[4]),
    .survey_begin(post_survey_begin[4]),
    .survey_end(post_survey_end[4]),
    .take_part(post_take_part[4]),
    .dump_valid(dump_valid[4]),
    .dump_slot(dump_slot[4]),
    .dump_phase(dump_phase[4]),
    .dump_data(dump_data[4]),
    .dump_sat(dump_sat[4]),
    .lane_error(post_lane_error[4]),
    .lane_gap(post_lane_gap[4]),
    .lane_dump_busy(post_lane_dump_busy[4]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[4]),
    .epoch_ack(epoch_ack[4]),
    .scan_ack(scan_ack[4]),
    .pass_busy(pass_busy[4]),
    .ring_data(ring_data[4]),
    .acc_data(acc_data[4]),
    .epoch_request(epoch_request[4]),
    .epoch_base(epoch_base[4]),
    .epoch_write_mode(epoch_write_mode[4]),
    .scan_request(scan_request[4]),
    .scan_no_data(scan_no_data[4]),
    .list_error(list_error[4]),
    .list_saturation(list_saturation[4]),
    .busy(post_busy[4]),
    .progress(progress[4]),
    .epochs_done(epochs_done[4])
  );

  // lane 5
  acq_clock_mux u_rclk_mux5 (
    .clk_func(lane5_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[5])
  );

  acq_column #(
    .LANE(5)
  ) u_column5 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[5]),
    .epoch(pair_epoch[2]),
    .core_count(pair_count[2]),
    .lane_epoch(lane_epoch[5]),
    .lane_core_count(lane_core_count[5]),
    .post_epoch(post_epoch[5]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[5]),
    .post_survey_begin(post_survey_begin[5]),
    .post_survey_end(post_survey_end[5]),
    .post_epoch_in_survey(post_epoch_in_survey[5]),
    .post_take_part(post_take_part[5]),
    .enabled(lane_enable[5]),
    .hold(hold[5]),
    .cfg_valid(cfg_valid[5]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[5]),
    .lane_cfg_address(lane_cfg_address[5]),
    .lane_cfg_data(lane_cfg_data[5]),
    .read_data(column_read_data[5]),
    .lane_status(lane_status[5]),
    .lane_idle(lane_idle[5]),
    .dump_valid(dump_valid[5]),
    .dump_sat(dump_sat[5]),
    .post_lane_error(post_lane_error[5]),
    .post_lane_gap(post_lane_gap[5]),
    .post_lane_dump_busy(post_lane_dump_busy[5]),
    .error(column_error[5]),
    .gap(column_gap[5]),
    .saturation(column_saturation[5]),
    .idle(column_idle[5]),
    .running(column_running[5]),
    .uncalibrated(column_uncalibrated[5]),
    .post_busy(post_busy[5]),
    .progress(progress[5]),
    .epochs_done(epochs_done[5]),
    .lane_gate_enable(lane_gate_enable[5]),
    .post_gate_enable(post_gate_enable[5])
  );

  acq_clock_gate u_lane_gate5 (
    .clk(core_clock),
    .enable(lane_gate_enable[5]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[5])
  );

  acq_clock_gate u_post_gate5 (
    .clk(core_clock),
    .enable(post_gate_enable[5]),
    .test_enable(scan_en),
    .gated_clk(post_clock[5])
  );

  acq_lane u_lane5 (
    .lane_rclk(lane_rclk[5]),
    .lane_rst_n(lane5_rst_n),
    .lane_valid(lane5_valid),
    .lane_data(lane5_data),
    .core_clk(lane_clock[5]),
    .core_rst_n(lane_reset_n[5]),
    .core_count(lane_core_count[5]),
    .epoch(lane_epoch[5]),
    .cfg_valid(lane_cfg_valid[5]),
    .cfg_addr(lane_cfg_address[5]),
    .cfg_data(lane_cfg_data[5]),
    .lane_status(lane_status[5]),
    .lane_idle(lane_idle[5]),
    .dump_valid(dump_valid[5]),
    .dump_slot(dump_slot[5]),
    .dump_phase(dump_phase[5]),
    .dump_data(dump_data[5]),
    .dump_sat(dump_sat[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  acq_column_post #(
    .LANE(5)
  ) u_post5 (
    .clk(post_clock[5]),
    .rst_n(lane_reset_n[5]),
    .epoch(post_epoch[5]),
    .epoch_in_survey(post_epoch_in_survey[5]),
    .survey_begin(post_survey_begin[5]),
    .survey_end(post_survey_end[5]),
    .take_part(post_take_part[5]),
    .dump_valid(dump_valid[5]),
    .dump_slot(dump_slot[5]),
    .dump_phase(dump_phase[5]),
    .dump_data(dump_data[5]),
    .dump_sat(dump_sat[5]),
    .lane_error(post_lane_error[5]),
    .lane_gap(post_lane_gap[5]),
    .lane_dump_busy(post_lane_dump_busy[5]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[5]),
    .epoch_ack(epoch_ack[5]),
    .scan_ack(scan_ack[5]),
    .pass_busy(pass_busy[5]),
    .ring_data(ring_data[5]),
    .acc_data(acc_data[5]),
    .epoch_request(epoch_request[5]),
    .epoch_base(epoch_base[5]),
    .epoch_write_mode(epoch_write_mode[5]),
    .scan_request(scan_request[5]),
    .scan_no_data(scan_no_data[5]),
    .list_error(list_error[5]),
    .list_saturation(list_saturation[5]),
    .busy(post_busy[5]),
    .progress(progress[5]),
    .epochs_done(epochs_done[5])
  );

  // lane 6
  acq_clock_mux u_rclk_mux6 (
    .clk_func(lane6_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[6])
  );

  acq_column #(
    .LANE(6)
  ) u_column6 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[6]),
    .epoch(pair_epoch[3]),
    .core_count(pair_count[3]),
    .lane_epoch(lane_epoch[6]),
    .lane_core_count(lane_core_count[6]),
    .post_epoch(post_epoch[6]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[6]),
    .post_survey_begin(post_survey_begin[6]),
    .post_survey_end(post_survey_end[6]),
    .post_epoch_in_survey(post_epoch_in_survey[6]),
    .post_take_part(post_take_part[6]),
    .enabled(lane_enable[6]),
    .hold(hold[6]),
    .cfg_valid(cfg_valid[6]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[6]),
    .lane_cfg_address(lane_cfg_address[6]),
    .lane_cfg_data(lane_cfg_data[6]),
    .read_data(column_read_data[6]),
    .lane_status(lane_status[6]),
    .lane_idle(lane_idle[6]),
    .dump_valid(dump_valid[6]),
    .dump_sat(dump_sat[6]),
    .post_lane_error(post_lane_error[6]),
    .post_lane_gap(post_lane_gap[6]),
    .post_lane_dump_busy(post_lane_dump_busy[6]),
    .error(column_error[6]),
    .gap(column_gap[6]),
    .saturation(column_saturation[6]),
    .idle(column_idle[6]),
    .running(column_running[6]),
    .uncalibrated(column_uncalibrated[6]),
    .post_busy(post_busy[6]),
    .progress(progress[6]),
    .epochs_done(epochs_done[6]),
    .lane_gate_enable(lane_gate_enable[6]),
    .post_gate_enable(post_gate_enable[6])
  );

  acq_clock_gate u_lane_gate6 (
    .clk(core_clock),
    .enable(lane_gate_enable[6]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[6])
  );

  acq_clock_gate u_post_gate6 (
    .clk(core_clock),
    .enable(post_gate_enable[6]),
    .test_enable(scan_en),
    .gated_clk(post_clock[6])
  );

  acq_lane u_lane6 (
    .lane_rclk(lane_rclk[6]),
    .lane_rst_n(lane6_rst_n),
    .lane_valid(lane6_valid),
    .lane_data(lane6_data),
    .core_clk(lane_clock[6]),
    .core_rst_n(lane_reset_n[6]),
    .core_count(lane_core_count[6]),
    .epoch(lane_epoch[6]),
    .cfg_valid(lane_cfg_valid[6]),
    .cfg_addr(lane_cfg_address[6]),
    .cfg_data(lane_cfg_data[6]),
    .lane_status(lane_status[6]),
    .lane_idle(lane_idle[6]),
    .dump_valid(dump_valid[6]),
    .dump_slot(dump_slot[6]),
    .dump_phase(dump_phase[6]),
    .dump_data(dump_data[6]),
    .dump_sat(dump_sat[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  acq_column_post #(
    .LANE(6)
  ) u_post6 (
    .clk(post_clock[6]),
    .rst_n(lane_reset_n[6]),
    .epoch(post_epoch[6]),
    .epoch_in_survey(post_epoch_in_survey[6]),
    .survey_begin(post_survey_begin[6]),
    .survey_end(post_survey_end[6]),
    .take_part(post_take_part[6]),
    .dump_valid(dump_valid[6]),
    .dump_slot(dump_slot[6]),
    .dump_phase(dump_phase[6]),
    .dump_data(dump_data[6]),
    .dump_sat(dump_sat[6]),
    .lane_error(post_lane_error[6]),
    .lane_gap(post_lane_gap[6]),
    .lane_dump_busy(post_lane_dump_busy[6]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[6]),
    .epoch_ack(epoch_ack[6]),
    .scan_ack(scan_ack[6]),
    .pass_busy(pass_busy[6]),
    .ring_data(ring_data[6]),
    .acc_data(acc_data[6]),
    .epoch_request(epoch_request[6]),
    .epoch_base(epoch_base[6]),
    .epoch_write_mode(epoch_write_mode[6]),
    .scan_request(scan_request[6]),
    .scan_no_data(scan_no_data[6]),
    .list_error(list_error[6]),
    .list_saturation(list_saturation[6]),
    .busy(post_busy[6]),
    .progress(progress[6]),
    .epochs_done(epochs_done[6])
  );

  // lane 7
  acq_clock_mux u_rclk_mux7 (
    .clk_func(lane7_rclk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(lane_rclk[7])
  );

  acq_column #(
    .LANE(7)
  ) u_column7 (
    .clk(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n[7]),
    .epoch(pair_epoch[3]),
    .core_count(pair_count[3]),
    .lane_epoch(lane_epoch[7]),
    .lane_core_count(lane_core_count[7]),
    .post_epoch(post_epoch[7]),
    .survey_begin(survey_begin),
    .survey_end(survey_end),
    .epoch_in_survey(epoch_in_survey),
    .take_part(take_part[7]),
    .post_survey_begin(post_survey_begin[7]),
    .post_survey_end(post_survey_end[7]),
    .post_epoch_in_survey(post_epoch_in_survey[7]),
    .post_take_part(post_take_part[7]),
    .enabled(lane_enable[7]),
    .hold(hold[7]),
    .cfg_valid(cfg_valid[7]),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .read_offset(read_offset),
    .lane_cfg_valid(lane_cfg_valid[7]),
    .lane_cfg_address(lane_cfg_address[7]),
    .lane_cfg_data(lane_cfg_data[7]),
    .read_data(column_read_data[7]),
    .lane_status(lane_status[7]),
    .lane_idle(lane_idle[7]),
    .dump_valid(dump_valid[7]),
    .dump_sat(dump_sat[7]),
    .post_lane_error(post_lane_error[7]),
    .post_lane_gap(post_lane_gap[7]),
    .post_lane_dump_busy(post_lane_dump_busy[7]),
    .error(column_error[7]),
    .gap(column_gap[7]),
    .saturation(column_saturation[7]),
    .idle(column_idle[7]),
    .running(column_running[7]),
    .uncalibrated(column_uncalibrated[7]),
    .post_busy(post_busy[7]),
    .progress(progress[7]),
    .epochs_done(epochs_done[7]),
    .lane_gate_enable(lane_gate_enable[7]),
    .post_gate_enable(post_gate_enable[7])
  );

  acq_clock_gate u_lane_gate7 (
    .clk(core_clock),
    .enable(lane_gate_enable[7]),
    .test_enable(scan_en),
    .gated_clk(lane_clock[7])
  );

  acq_clock_gate u_post_gate7 (
    .clk(core_clock),
    .enable(post_gate_enable[7]),
    .test_enable(scan_en),
    .gated_clk(post_clock[7])
  );

  acq_lane u_lane7 (
    .lane_rclk(lane_rclk[7]),
    .lane_rst_n(lane7_rst_n),
    .lane_valid(lane7_valid),
    .lane_data(lane7_data),
    .core_clk(lane_clock[7]),
    .core_rst_n(lane_reset_n[7]),
    .core_count(lane_core_count[7]),
    .epoch(lane_epoch[7]),
    .cfg_valid(lane_cfg_valid[7]),
    .cfg_addr(lane_cfg_address[7]),
    .cfg_data(lane_cfg_data[7]),
    .lane_status(lane_status[7]),
    .lane_idle(lane_idle[7]),
    .dump_valid(dump_valid[7]),
    .dump_slot(dump_slot[7]),
    .dump_phase(dump_phase[7]),
    .dump_data(dump_data[7]),
    .dump_sat(dump_sat[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  acq_column_post #(
    .LANE(7)
  ) u_post7 (
    .clk(post_clock[7]),
    .rst_n(lane_reset_n[7]),
    .epoch(post_epoch[7]),
    .epoch_in_survey(post_epoch_in_survey[7]),
    .survey_begin(post_survey_begin[7]),
    .survey_end(post_survey_end[7]),
    .take_part(post_take_part[7]),
    .dump_valid(dump_valid[7]),
    .dump_slot(dump_slot[7]),
    .dump_phase(dump_phase[7]),
    .dump_data(dump_data[7]),
    .dump_sat(dump_sat[7]),
    .lane_error(post_lane_error[7]),
    .lane_gap(post_lane_gap[7]),
    .lane_dump_busy(post_lane_dump_busy[7]),
    .pass_lane(pass_lane),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .ring_part(ring_part),
    .acc_command(acc_command),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_bin(acc_bin),
    .scan_lane(scan_lane),
    .scan_read(scan_read),
    .scan_write(scan_write),
    .scan_address(scan_address),
    .store_bin(store_bin),
    .store_busy(store_busy[7]),
    .epoch_ack(epoch_ack[7]),
    .scan_ack(scan_ack[7]),
    .pass_busy(pass_busy[7]),
    .ring_data(ring_data[7]),
    .acc_data(acc_data[7]),
    .epoch_request(epoch_request[7]),
    .epoch_base(epoch_base[7]),
    .epoch_write_mode(epoch_write_mode[7]),
    .scan_request(scan_request[7]),
    .scan_no_data(scan_no_data[7]),
    .list_error(list_error[7]),
    .list_saturation(list_saturation[7]),
    .busy(post_busy[7]),
    .progress(progress[7]),
    .epochs_done(epochs_done[7])
  );

endmodule
