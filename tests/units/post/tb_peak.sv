module tb_peak;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  logic         scan_start;
  logic         scan_step;
  logic         scan_valid;
  logic [31:0]  scan_power;
  logic [5:0]   scan_phase;
  logic [4:0]   scan_bin;
  logic [23:0]  list_phase;
  logic [19:0]  list_bin;
  logic [127:0] list_power;
  logic         sram_enable;
  logic         sram_write_enable;
  logic [7:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;
  logic         accumulator_busy;
  logic         epoch_done;
  logic [31:0]  progress;
  logic [31:0]  expected [12];
  int           errors = 0;

  always #1 clk = ~clk;

  acq_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .start(1'b0),
    .write_mode(1'b0),
    .in_ahead(1'b0),
    .in_power(32'd0),
    .scan_start(scan_start),
    .scan_step(scan_step),
    .scan_valid(scan_valid),
    .scan_power(scan_power),
    .scan_phase(scan_phase),
    .scan_bin(scan_bin),
    .sram_enable(sram_enable),
    .sram_write_enable(sram_write_enable),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .busy(accumulator_busy),
    .epoch_done(epoch_done),
    .progress(progress)
  );

  acq_accumulation_sram u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write_enable(sram_write_enable),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  acq_peak_finder u_peak_finder (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .clear(1'b0),
    .busy(busy),
    .done(done),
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

  initial begin
    $readmemh("memory.hex", u_sram.u_macro.memory);
    $readmemh("list.hex", expected);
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
