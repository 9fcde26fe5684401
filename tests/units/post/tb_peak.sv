module tb_peak;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [42:0]  start_total;
  logic         busy;
  logic         done;
  logic         read_valid;
  logic [7:0]   read_address;
  logic [31:0]  acc_data;
  logic [31:0]  bin_data;
  logic [23:0]  list_phase;
  logic [19:0]  list_bin;
  logic [127:0] list_power;
  logic [31:0]  expected [12];
  logic [31:0]  unused_ring_data;
  logic [31:0]  unused_progress;
  logic [8:0]   unused_epochs_done;
  logic [10:0]  unused_flags;
  int           errors = 0;

  always #1 clk = ~clk;

  // the column's port logic with its accumulation SRAM, on the scan port alone
  acq_column_post #(
    .LANE(3)
  ) u_column (
    .clk(clk),
    .rst_n(rst_n),
    .epoch(1'b0),
    .epoch_in_survey(1'b0),
    .survey_begin(1'b0),
    .survey_end(1'b0),
    .take_part(1'b0),
    .dump_valid(1'b0),
    .dump_slot(3'd0),
    .dump_phase(6'd0),
    .dump_data(64'd0),
    .dump_sat(1'b0),
    .lane_error(1'b0),
    .lane_gap(1'b0),
    .lane_dump_busy(1'b0),
    .pass_lane(3'd0),
    .ring_read(1'b0),
    .ring_address(8'd0),
    .ring_part(2'd0),
    .acc_command(1'b0),
    .acc_write(1'b0),
    .acc_address(8'd0),
    .acc_bin(32'd0),
    .scan_lane(3'd3),
    .scan_read(read_valid),
    .scan_write(1'b0),
    .scan_address(read_address),
    .store_bin(32'd0),
    .store_busy(1'b0),
    .epoch_ack(1'b0),
    .scan_ack(1'b0),
    .pass_busy(1'b0),
    .ring_data(unused_ring_data),
    .acc_data(acc_data),
    .epoch_request(unused_flags[0]),
    .epoch_base(unused_flags[4:1]),
    .epoch_write_mode(unused_flags[5]),
    .scan_request(unused_flags[6]),
    .scan_no_data(unused_flags[7]),
    .list_error(unused_flags[8]),
    .list_saturation(unused_flags[9]),
    .busy(unused_flags[10]),
    .progress(unused_progress),
    .epochs_done(unused_epochs_done)
  );

  // back-end input register
  always_ff @(posedge clk) begin
    bin_data <= acc_data;
  end

  acq_peak_finder #(
    .READ_LATENCY(4)
  ) u_peak_finder (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy),
    .done(done),
    .read_valid(read_valid),
    .read_address(read_address),
    .bin_data(bin_data),
    .list_phase(list_phase),
    .list_bin(list_bin),
    .list_power(list_power)
  );

  initial begin
    $readmemh("memory.hex", u_column.u_accumulation_sram.u_macro.memory);
    $readmemh("list.hex", expected);
    start_total = 43'd0;
    for (int word = 0; word < 160; word++)
      for (int bin = 0; bin < 8; bin++)
        start_total += 43'(u_column.u_accumulation_sram.u_macro.memory[word][32*bin +: 32]);
    // the total as a pass leaves it, in bins 6 and 7 of word 254
    u_column.u_accumulation_sram.u_macro.memory[254] = {21'd0, start_total[42:32], start_total[31:0], 192'd0};
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done)
      @(negedge clk);
    for (int rank = 0; rank < 4; rank++) begin
      $display("rank %0d: phase %0d bin %0d power %0d", rank, list_phase[6*rank +: 6], list_bin[5*rank +: 5],
               list_power[32*rank +: 32]);
      if (32'(list_phase[6*rank +: 6]) !== expected[3*rank] || 32'(list_bin[5*rank +: 5]) !== expected[3*rank+1]
          || list_power[32*rank +: 32] !== expected[3*rank+2])
        errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
