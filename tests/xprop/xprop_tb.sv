`timescale 1ns/1ps

module xprop_tb;

  localparam int LANES = 8;
  localparam int SIGNALS = 6 + 3 * LANES;
  localparam real CORE_PERIOD = 1.0;
  localparam real LANE_PERIOD = 4.0;
  localparam real APB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             epoch_strobe = 1'b0;
  logic [LANES-1:0] lane_rclk = '0;
  logic [LANES-1:0] lane_rst_n = '0;
  logic [LANES-1:0] lane_valid = '0;
  logic             scan_clk = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [35:0]      scan_in = '0;
  logic [35:0]      scan_out;
  logic             res_valid;
  logic             res_ready = 1'b1;
  logic [63:0]      res_data;
  logic             apb_pclk = 1'b0;
  logic             apb_presetn = 1'b0;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'bx;
  logic [11:0]      apb_paddr = 'x;
  logic [31:0]      apb_pwdata = 'x;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

  // lane data stays unknown, as the lanes are off and must ignore it
  logic [31:0] lane_data = 'x;

  acq_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .epoch_strobe(epoch_strobe),
    .lane0_rclk(lane_rclk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_data(lane_data),
    .lane1_rclk(lane_rclk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_data(lane_data),
    .lane2_rclk(lane_rclk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_data(lane_data),
    .lane3_rclk(lane_rclk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_data(lane_data),
    .lane4_rclk(lane_rclk[4]),
    .lane4_rst_n(lane_rst_n[4]),
    .lane4_valid(lane_valid[4]),
    .lane4_data(lane_data),
    .lane5_rclk(lane_rclk[5]),
    .lane5_rst_n(lane_rst_n[5]),
    .lane5_valid(lane_valid[5]),
    .lane5_data(lane_data),
    .lane6_rclk(lane_rclk[6]),
    .lane6_rst_n(lane_rst_n[6]),
    .lane6_valid(lane_valid[6]),
    .lane6_data(lane_data),
    .lane7_rclk(lane_rclk[7]),
    .lane7_rst_n(lane_rst_n[7]),
    .lane7_valid(lane_valid[7]),
    .lane7_data(lane_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // every recovered clock gets its own phase
  for (genvar lane = 0; lane < LANES; lane++) begin : rclk
    initial begin
      #(0.37 + 0.43 * lane);
      forever #(LANE_PERIOD / 2) lane_rclk[lane] = !lane_rclk[lane];
    end
  end

  // unknown output samples
  string signal_name [SIGNALS];
  int    unknown_count [SIGNALS];
  real   first_unknown [SIGNALS];
  bit    checking = 1'b0;
  real   checking_from;
  int    samples = 0;
  int    timeouts = 0;
  bit    verbose = $test$plusargs("verbose");

  initial begin
    signal_name[0] = "res_valid";
    signal_name[1] = "apb_pready";
    signal_name[2] = "apb_pslverr";
    signal_name[3] = "res_data";
    signal_name[4] = "apb_prdata";
    signal_name[5] = "scan_out";
    for (int lane = 0; lane < LANES; lane++) begin
      signal_name[6 + 3 * lane] = $sformatf("lane%0d_status", lane);
      signal_name[7 + 3 * lane] = $sformatf("lane%0d_idle", lane);
      signal_name[8 + 3 * lane] = $sformatf("lane%0d_dump_valid", lane);
    end
  end

  task automatic sample(input int index, input bit unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  // data outputs count only while their valid is high
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      sample(0, $isunknown(res_valid));
      sample(1, $isunknown(apb_pready));
      sample(2, $isunknown(apb_pslverr));
      sample(3, res_valid !== 1'b0 && $isunknown(res_data));
      sample(4, apb_pready !== 1'b0 && $isunknown(apb_prdata));
      sample(5, $isunknown(scan_out));
      for (int lane = 0; lane < LANES; lane++) begin
        sample(6 + 3 * lane, $isunknown(dut.lane_status[lane]));
        sample(7 + 3 * lane, $isunknown(dut.lane_idle[lane]));
        sample(8 + 3 * lane, $isunknown(dut.dump_valid[lane]));
      end
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 100 && apb_pready !== 1'b1; cycle++) begin
      @(posedge apb_pclk);
      #0.1;
    end
    if (apb_pready !== 1'b1) begin
      timeouts++;
    end else if (verbose) begin
      $display("read 0x%03h: 0x%08h, pslverr %b", address, apb_prdata, apb_pslverr);
    end
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  initial begin
    int misses;

    // every reset applied, with outputs judged from five APB cycles on, then
    // each reset released apart from the others
    #50 checking = 1'b1;
    checking_from = $realtime;
    #150.3 core_rst_n = 1'b1;
    #31.4 apb_presetn = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      #17.1 lane_rst_n[lane] = 1'b1;
    end
    #2400;

    // each reset alone, with the others running
    #0.6 core_rst_n = 1'b0;
    #100 core_rst_n = 1'b1;
    #500 apb_presetn = 1'b0;
    #100 apb_presetn = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      #300.7 lane_rst_n[lane] = 1'b0;
      #100 lane_rst_n[lane] = 1'b1;
    end
    #1000;

    // status reads, so that apb_prdata is judged while apb_pready is high
    apb_read(12'h008);
    apb_read(12'h020);
    apb_read(12'h024);
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read(12'h100 + 12'h040 * lane + 12'h024);
    end
    #100;

    misses = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("MISS xprop_%s %0d unknown in %0d samples, first at %0.1f ns", signal_name[index],
                 unknown_count[index], samples, first_unknown[index]);
        misses++;
      end
    end
    if (timeouts > 0) begin
      $display("MISS xprop_apb_timeout %0d reads got no apb_pready in 100 cycles", timeouts);
      misses++;
    end
    if (samples == 0) begin
      $display("MISS xprop_samples 0 no output was sampled");
      misses++;
    end
    if (misses > 0) begin
      $display("xprop: %0d misses", misses);
    end else begin
      $display("xprop: passed, %0d outputs known in %0d samples from %0.1f ns to %0.1f ns", SIGNALS, samples,
               checking_from, $realtime);
    end
    $finish;
  end

endmodule
