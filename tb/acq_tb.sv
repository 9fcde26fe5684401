`timescale 1ns/1ps

module acq_tb;

  localparam int LANES = 8;
  localparam int CODE_PHASES = 40;
  localparam int BINS_PER_EPOCH = 32 * CODE_PHASES;
  localparam int EPOCH_CYCLES = 20000;
  localparam int MAX_WORDS = 160000;
  localparam int APB_TIMEOUT = 200;
  localparam int RING = 32;

  localparam logic [31:0] ID_VALUE = 32'h4143_5101;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EPOCHS = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_DUMP_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_MAG_SHIFT = 12'h018;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h01C;
  localparam logic [11:0] ADDR_LANE_FLAGS = 12'h020;
  localparam logic [11:0] ADDR_LANE_STATE = 12'h024;

  localparam int CARRIER_A = 'h00;
  localparam int CARRIER_B = 'h04;
  localparam int CODE_FREQ = 'h08;
  localparam int G1_TAPS = 'h0C;
  localparam int G2_TAPS = 'h10;
  localparam int G1_INIT = 'h14;
  localparam int G2_INIT = 'h18;
  localparam int CODE_LENGTH = 'h1C;
  localparam int DESKEW = 'h20;
  localparam int LANE_STATUS = 'h24;
  localparam int PROGRESS = 'h28;
  localparam int EPOCHS_DONE = 'h2C;

  localparam int MODE_TABLE = 0;
  localparam int MODE_ZERO = 1;
  localparam int MODE_NOISE = 2;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_OK = 1;
  localparam int EXPECT_ERROR = 2;

  localparam logic [63:0] SURVEY_FIELD = 64'h0000_FF00_0000_0000;

  // loop bounds are variables so that Verilator keeps the loops, and their checks, rolled up
  int lane_count = LANES;
  int rank_count = 4;

  real period_ns = 1.0;
  string test_name = "workload";
  bit clocks_run = 0;
  bit keep_going = 0;
  bit verbose = 0;
  int failures = 0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic epoch_strobe = 1'b0;
  logic lane_rclk [LANES];
  logic lane_rst_n [LANES];
  logic lane_valid [LANES];
  logic [31:0] lane_data [LANES];
  logic scan_clk;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic res_ready = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // the test mode run stops the functional clocks at the pins and runs scan_clk in step with the
  // bench's apb clock, so the master's timing holds in both modes
  bit test_clocks = 0;
  logic core_clk_pin;
  logic apb_pclk_pin;
  logic lane_rclk_pin [LANES];

  assign core_clk_pin = core_clk && !test_clocks;
  assign apb_pclk_pin = apb_pclk && !test_clocks;
  assign scan_clk = apb_pclk && test_clocks;

  for (genvar lane = 0; lane < LANES; lane++) begin : rclk_pin
    assign lane_rclk_pin[lane] = lane_rclk[lane] && !test_clocks;
  end

  acq_top dut (
    .core_clk     (core_clk_pin),
    .core_rst_n   (core_rst_n),
    .epoch_strobe (epoch_strobe),
    .lane0_rclk   (lane_rclk_pin[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_valid  (lane_valid[0]),
    .lane0_data   (lane_data[0]),
    .lane1_rclk   (lane_rclk_pin[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_valid  (lane_valid[1]),
    .lane1_data   (lane_data[1]),
    .lane2_rclk   (lane_rclk_pin[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_valid  (lane_valid[2]),
    .lane2_data   (lane_data[2]),
    .lane3_rclk   (lane_rclk_pin[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_valid  (lane_valid[3]),
    .lane3_data   (lane_data[3]),
    .lane4_rclk   (lane_rclk_pin[4]),
    .lane4_rst_n  (lane_rst_n[4]),
    .lane4_valid  (lane_valid[4]),
    .lane4_data   (lane_data[4]),
    .lane5_rclk   (lane_rclk_pin[5]),
    .lane5_rst_n  (lane_rst_n[5]),
    .lane5_valid  (lane_valid[5]),
    .lane5_data   (lane_data[5]),
    .lane6_rclk   (lane_rclk_pin[6]),
    .lane6_rst_n  (lane_rst_n[6]),
    .lane6_valid  (lane_valid[6]),
    .lane6_data   (lane_data[6]),
    .lane7_rclk   (lane_rclk_pin[7]),
    .lane7_rst_n  (lane_rst_n[7]),
    .lane7_valid  (lane_valid[7]),
    .lane7_data   (lane_data[7]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .apb_pclk     (apb_pclk_pin),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // reporting

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed", failures);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failures++;
    if (!keep_going || failures > 50) begin
      finish_run();
    end
  endtask

  task automatic check_value(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    end
  endtask

  // core clock and time in core cycles

  function automatic longint edge_now();
    return longint'($rtoi($realtime / period_ns + 0.001));
  endfunction

  initial begin : core_clock
    wait (clocks_run);
    core_clk = 1'b1;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b0;
      #(period_ns / 2.0) core_clk = 1'b1;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_edge(input longint target);
    while (edge_now() < target) begin
      @(posedge core_clk);
    end
  endtask

  // apb clock, 0.3 ns off the core edges

  initial begin : apb_clock
    wait (clocks_run);
    #(0.3 * period_ns);
    forever begin
      apb_pclk = 1'b1;
      #(5.0 * period_ns) apb_pclk = 1'b0;
      #(5.0 * period_ns);
    end
  end

  function automatic real next_pclk_edge(input real after);
    real phase;
    int count;
    phase = 0.3 * period_ns;
    count = $rtoi((after - phase) / (10.0 * period_ns)) + 1;
    return phase + 10.0 * period_ns * count;
  endfunction

  // lane sources

  int lane_mode [LANES];
  longint lane_origin [LANES];
  longint lane_length [LANES];
  longint rclk_count [LANES];
  real rclk_time [LANES][RING];
  longint gap_word [LANES];
  int wander_cycles [LANES];
  real wander_step [LANES];
  real jump_half [LANES][$];
  logic [31:0] table_words [LANES][MAX_WORDS];

  function automatic logic [31:0] noise_word(input int lane, input longint index);
    logic [63:0] mix;
    mix = 64'(index) * 64'h9E37_79B9_7F4A_7C15 + 64'(lane) * 64'hC2B2_AE3D_27D4_EB4F;
    mix = mix ^ (mix >> 29);
    return mix[31:0] ^ mix[63:32];
  endfunction

  function automatic logic [31:0] lane_word(input int lane, input longint index);
    logic [31:0] word;
    longint position;
    if (lane_mode[lane] == MODE_ZERO) begin
      return '0;
    end
    if (lane_mode[lane] == MODE_NOISE) begin
      return noise_word(lane, index);
    end
    for (int j = 0; j < 4; j++) begin
      position = (4 * index + j - lane_origin[lane]) % lane_length[lane];
      if (position < 0) begin
        position += lane_length[lane];
      end
      word[8*j +: 8] = table_words[lane][position / 4][8 * (position % 4) +: 8];
    end
    return word;
  endfunction

  // word n is driven at the falling edge after rclk edge n - 1 and sampled by the pin register
  // at edge n. Every input changes on the falling edge of its clock, clear of the gated clocks
  // inside the design.
  logic next_valid [LANES];
  logic [31:0] next_data [LANES];

  function automatic void lane_edge(input int lane);
    longint next;
    rclk_count[lane]++;
    rclk_time[lane][rclk_count[lane] % RING] = $realtime;
    next = rclk_count[lane] + 1;
    if (next == gap_word[lane]) begin
      next_valid[lane] = 1'b0;
      next_data[lane] = noise_word(lane + 8, next) | 32'h0101_0101;
    end else begin
      next_valid[lane] = 1'b1;
      next_data[lane] = lane_word(lane, next);
    end
  endfunction

  // rising edges sit half a core period off the core edges, a whole number of ns apart between
  // lanes, which keeps the simulator's time steps few. Wander moves them in 40 ps steps, which
  // never lands on a core edge.
  function automatic real rclk_offset(input int lane);
    return 4.0 + 0.5 + (lane % 4);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : source
    initial begin
      real half;
      lane_rclk[lane] = 1'b0;
      lane_rst_n[lane] = 1'b0;
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
      wait (clocks_run);
      #((rclk_offset(lane) - 4.0) * period_ns);
      forever begin
        lane_rclk[lane] = 1'b1;
        lane_edge(lane);
        half = 2.0 * period_ns;
        if (jump_half[lane].size() > 0) begin
          half = jump_half[lane].pop_front() * period_ns;
        end else if (wander_cycles[lane] > 0) begin
          half = half + wander_step[lane];
          wander_cycles[lane]--;
        end
        #(half);
        lane_rclk[lane] = 1'b0;
        lane_valid[lane] = next_valid[lane];
        lane_data[lane] = next_data[lane];
        #(half);
      end
    end
  end

  // moves the lane's phase by whole words, ahead for positive counts
  task automatic wander(input int lane, input int words);
    wander_step[lane] = (words > 0) ? -0.020 : 0.020;
    wander_cycles[lane] = 100 * ((words > 0) ? words : -words);
  endtask

  // moves the lane's phase by a number of 40 ps steps, ahead for positive counts
  task automatic wander_steps(input int lane, input int steps);
    wander_step[lane] = (steps > 0) ? -0.020 : 0.020;
    wander_cycles[lane] = (steps > 0) ? steps : -steps;
  endtask

  // The recovered clock runs at twice its rate for 16 cycles, 32 ns or eight words ahead, so
  // the buffer overflows, and then returns in 48 ns. Its half periods stay a whole number of ns,
  // so its edges keep their place against the core edges.
  task automatic jump_and_return(input int lane);
    repeat (16) jump_half[lane].push_back(1.0);
    repeat (2) jump_half[lane].push_back(8.0);
    repeat (2) jump_half[lane].push_back(4.0);
  endtask

  task automatic insert_gap(input int lane);
    gap_word[lane] = rclk_count[lane] + 4;
  endtask

  // epoch strobe

  bit strobe_on = 0;
  longint strobe_next = 0;
  longint strobe_period = EPOCH_CYCLES;
  longint strobe_last = -1;
  int strobe_count = 0;
  longint snapshot_due = -1;
  longint snapshot_strobe = -1;
  longint snapshot_newest [LANES];
  longint snapshot_count [LANES];
  real snapshot_time [LANES][RING];

  // a word written at rclk edge t is visible to the read side from the second core edge
  // after t, so in the epoch cycle (strobe edge + 4) the newest visible word is the one
  // whose write edge lies before strobe edge + 3
  task automatic take_snapshot(input longint strobe);
    longint edge_index;
    real limit;
    limit = (strobe + 3) * period_ns;
    for (int lane = 0; lane < lane_count; lane++) begin
      edge_index = rclk_count[lane];
      while (edge_index > 0 && rclk_time[lane][edge_index % RING] >= limit) begin
        edge_index--;
      end
      if (rclk_count[lane] - edge_index >= RING - 1) begin
        fail($sformatf("lane %0d edge history too short for the epoch snapshot", lane));
      end
      snapshot_newest[lane] = edge_index - 1;
      snapshot_count[lane] = rclk_count[lane];
      snapshot_time[lane] = rclk_time[lane];
    end
    snapshot_strobe = strobe;
  endtask

  always @(posedge core_clk) begin : strobe_driver
    longint now;
    now = edge_now();
    if (strobe_on && now == strobe_next) begin
      strobe_last = now;
      strobe_count++;
      strobe_next = strobe_next + strobe_period;
      snapshot_due = now + 4;
    end
    if (now == snapshot_due) begin
      take_snapshot(strobe_last);
    end
  end

  task automatic start_strobes(input longint first);
    strobe_next = first;
    strobe_on = 1;
  endtask

  task automatic wait_strobe(output longint strobe);
    int count;
    count = strobe_count;
    while (strobe_count == count) begin
      @(posedge core_clk);
    end
    strobe = strobe_last;
  endtask

  // result stream

  // outputs are judged once the initial reset has had a few edges to act
  bit judging = 0;
  logic [63:0] received [$];
  int received_total = 0;
  bit reset_at_edge = 1'b1;
  bit stall_pending = 1'b0;
  logic [63:0] stall_data = '0;

  bit ready_request = 1'b0;
  int ready_limit = -1;

  // res_ready follows ready_request, or toggles in every cycle, or comes in random bursts
  localparam int READY_LEVEL = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_BURSTS = 2;

  int ready_pattern = READY_LEVEL;
  logic [31:0] ready_seed = 32'h5EED_0019;
  int ready_run = 0;

  always @(posedge core_clk) begin
    reset_at_edge = !core_rst_n;
  end

  // core inputs change on the falling edge, where the same process samples the result port
  always @(negedge core_clk) begin : core_driver
    epoch_strobe = strobe_on && edge_now() + 1 == strobe_next;
    if (ready_limit >= 0 && received_total >= ready_limit) begin
      ready_request = 1'b0;
      ready_limit = -1;
    end
    if (ready_pattern == READY_TOGGLE) begin
      res_ready = !res_ready;
    end else if (ready_pattern == READY_BURSTS) begin
      if (ready_run == 0) begin
        ready_seed = ready_seed ^ (ready_seed << 13);
        ready_seed = ready_seed ^ (ready_seed >> 17);
        ready_seed = ready_seed ^ (ready_seed << 5);
        res_ready = ready_seed[0];
        ready_run = 1 + int'(ready_seed[4:1] % 7);
      end
      ready_run--;
    end else begin
      res_ready = ready_request;
    end
    if (judging && reset_at_edge && res_valid) begin
      fail("res_valid is high during core reset");
    end
    if (stall_pending && core_rst_n && !reset_at_edge) begin
      if (!res_valid || res_data !== stall_data) begin
        fail($sformatf("result word 0x%016h changed while res_ready was low", stall_data));
      end
    end
    stall_pending = res_valid && !res_ready;
    stall_data = res_data;
    if (res_valid && res_ready && core_rst_n) begin
      received.push_back(res_data);
      received_total++;
      if (verbose) begin
        $display("result at edge %0d: %s", edge_now() + 1, describe(res_data));
      end
    end
  end

  // apb master

  bit presetn_at_edge = 1'b1;
  real apb_start_time = 0.0;
  real apb_done_time = 0.0;

  always @(posedge apb_pclk) begin
    presetn_at_edge = apb_presetn;
  end

  always @(negedge apb_pclk) begin : apb_monitor
    if (judging && apb_pready && !(apb_psel && apb_penable)) begin
      fail("apb_pready is high outside an access phase");
    end
    if (judging && apb_pready && !presetn_at_edge) begin
      fail("apb_pready is high during apb_presetn");
    end
  end

  // one process drives the bus, so each call site stays small once inlined
  int apb_requested = 0;
  int apb_completed = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int apb_request_expect = 0;
  bit apb_request_compare = 0;
  logic [31:0] apb_request_expected = '0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 0;
  bit apb_response_aborted = 0;

  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_requested != apb_completed);
      apb_response_data = '0;
      apb_response_error = 0;
      apb_response_aborted = 0;
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge apb_pclk);
      apb_start_time = $realtime;
      @(negedge apb_pclk);
      apb_penable = 1'b1;

      // pready high here would complete the access at its first access edge
      if (apb_presetn && apb_pready) begin
        fail($sformatf("APB access to 0x%03h completed without a wait state", apb_request_address));
      end
      waits = 0;
      forever begin
        @(negedge apb_pclk);
        if (!apb_presetn) begin
          apb_response_aborted = 1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h hangs", apb_request_address));
          break;
        end
      end
      if (!apb_response_aborted) begin
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        @(posedge apb_pclk);
        apb_done_time = $realtime;
      end
      if (apb_request_expect == EXPECT_OK && (apb_response_error || apb_response_aborted)) begin
        fail($sformatf("APB %s of 0x%03h errors", apb_request_write ? "write" : "read", apb_request_address));
      end
      if (apb_request_expect == EXPECT_ERROR && !apb_response_error) begin
        fail($sformatf("APB %s of 0x%03h completes without apb_pslverr", apb_request_write ? "write" : "read",
                       apb_request_address));
      end
      if (apb_request_compare && apb_response_data !== apb_request_expected) begin
        fail($sformatf("register 0x%03h reads 0x%0h, expected 0x%0h", apb_request_address, apb_response_data,
                       apb_request_expected));
      end
      if (!apb_response_aborted) begin
        @(negedge apb_pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_completed++;
    end
  end

  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input int expect_kind, input bit compare, input logic [31:0] expected);
    if (apb_requested != apb_completed) begin
      fail("bench started two APB accesses at once");
    end
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_expect = expect_kind;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_requested++;
    wait (apb_completed == apb_requested);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    apb_request(write, address, wdata, EXPECT_ANY, 0, 0);
    rdata = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_request(1, address, data, EXPECT_OK, 0, 0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_request(0, address, 0, EXPECT_OK, 0, 0);
    data = apb_response_data;
  endtask

  task automatic apb_write_error(input logic [11:0] address, input logic [31:0] data);
    apb_request(1, address, data, EXPECT_ERROR, 0, 0);
  endtask

  task automatic apb_read_error(input logic [11:0] address);
    apb_request(0, address, 0, EXPECT_ERROR, 0, 0);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    apb_request(0, address, 0, EXPECT_OK, 1, expected);
  endtask

  function automatic logic [11:0] lane_reg(input int lane, input int offset);
    return 12'h100 + 12'(lane * 'h40 + offset);
  endfunction

  // after a core reset, accesses error until the apb side has seen the reset end
  task automatic wait_apb_ready();
    logic [31:0] value;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(0, ADDR_ID, 0, value, error, aborted);
      if (!error) begin
        check_value("ID", value, ID_VALUE);
        return;
      end
    end
    fail("APB accesses keep erroring after core reset");
  endtask

  // test cases, gathered into a plan of physical lanes for one survey

  bit plan_set = 0;
  int plan_epochs;
  int plan_window;
  int plan_dump_shift;
  int plan_mag_shift;
  bit plan_lane [LANES];
  bit plan_scalable [LANES];
  int plan_case_epochs [LANES];
  logic [63:0] plan_list [LANES][4];
  logic [11:0] plan_address [$];
  logic [31:0] plan_data [$];
  longint plan_strobes [$];

  function automatic void clear_plan();
    plan_set = 0;
    plan_strobes.delete();
    for (int lane = 0; lane < lane_count; lane++) begin
      plan_lane[lane] = 0;
      plan_scalable[lane] = 0;
      plan_case_epochs[lane] = 0;
    end
    plan_address.delete();
    plan_data.delete();
  endfunction

  function automatic bit skip_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == "#" || c == "/") begin
        return 1;
      end
      if (c != " " && c != "\t" && c != "\n" && c != "\r") begin
        return 0;
      end
    end
    return 1;
  endfunction

  // reads hex lines of up to 64 bits, comments and blank lines aside
  task automatic read_hex_file(input string path, input int expected_count, input bit wide,
                               output logic [63:0] values [$]);
    int fd;
    int count;
    string line;
    logic [63:0] value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (skip_line(line)) begin
        continue;
      end
      value = '0;
      count = $sscanf(line, "%h", value);
      if (count != 1 || (!wide && value[63:32] != 0)) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
      end
      values.push_back(value);
    end
    $fclose(fd);
    if (values.size() != expected_count) begin
      fail($sformatf("%s holds %0d lines, expected %0d", path, values.size(), expected_count));
    end
  endtask

  // adds a case with its lanes moved up to start at physical lane first, and reports whether
  // it fits the plan's survey settings and free lanes
  task automatic add_case(input string name, input int first, output bit added);
    int fd;
    int count;
    int expected_count;
    bit ended;
    string path;
    string line;
    string key;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [63:0] values [$];
    int words;
    logic [7:0] lanes;
    int epochs;
    int window;
    int dump_shift;
    int mag_shift;
    int results;
    logic [11:0] addresses [$];
    logic [31:0] data [$];
    longint strobes [$];
    longint strobe_value;
    int map [LANES];
    int physical;
    int position;
    bit scalable;

    added = 0;
    path = {"tests/cases/", name, "/case.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    words = 0;
    lanes = '0;
    epochs = 0;
    window = 0;
    dump_shift = -1;
    mag_shift = -1;
    results = -1;
    ended = 0;
    while (!$feof(fd) && !ended) begin
      line = "";
      void'($fgets(line, fd));
      if (skip_line(line)) begin
        continue;
      end
      key = "";
      first_value = '0;
      second_value = '0;
      count = $sscanf(line, "%s", key);
      expected_count = 2;
      case (key)
        "words": count = $sscanf(line, "%s %d", key, words);
        "lanes": begin
          count = $sscanf(line, "%s %h", key, first_value);
          lanes = first_value[7:0];
        end
        "epochs": count = $sscanf(line, "%s %d", key, epochs);
        "window": count = $sscanf(line, "%s %d", key, window);
        "dump_shift": count = $sscanf(line, "%s %d", key, dump_shift);
        "mag_shift": count = $sscanf(line, "%s %d", key, mag_shift);
        "results": count = $sscanf(line, "%s %d", key, results);
        "strobe": begin
          count = $sscanf(line, "%s %d", key, strobe_value);
          strobes.push_back(strobe_value);
        end
        "reg": begin
          expected_count = 3;
          count = $sscanf(line, "%s %h %h", key, first_value, second_value);
          addresses.push_back(first_value[11:0]);
          data.push_back(second_value);
        end
        "end": begin
          expected_count = 1;
          ended = 1;
        end
        default: fail($sformatf("unknown key in %s: %s", path, line));
      endcase
      if (count != expected_count) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
      end
    end
    $fclose(fd);
    if (!ended) begin
      fail($sformatf("%s has no end line", path));
    end
    if (words <= 0 || words > MAX_WORDS || words % 5000 != 0 || lanes == 0 || epochs < 1 || epochs > 256 ||
        window < 2500 || window > 125000 || dump_shift < 0 || mag_shift < 0 ||
        results != 4 * $countones(lanes)) begin
      fail($sformatf("%s has missing or out-of-range settings", path));
    end
    if (strobes.size() > 0 && (strobes.size() != epochs + 1 || strobes[0] != 0)) begin
      fail($sformatf("%s gives %0d strobes for %0d epochs", path, strobes.size(), epochs));
    end
    foreach (strobes[k]) begin
      if (k > 0 && strobes[k] - strobes[k - 1] < 500) begin
        fail($sformatf("%s has strobes closer than 500 cycles", path));
      end
    end

    read_hex_file({"tests/cases/", name, "/expected.hex"}, results, 1, values);

    // a table of one epoch repeats every epoch, so the lists scale with the epoch count
    scalable = 4 * words == 8 * window && strobes.size() == 0;
    foreach (values[k]) begin
      if (values[k][31:0] % epochs != 0 || values[k][31:0] == 32'hFFFF_FFFF) begin
        scalable = 0;
      end
    end

    // a case with its own strobes has a survey to itself
    if (plan_set && (window != plan_window || dump_shift != plan_dump_shift || mag_shift != plan_mag_shift ||
                     (scalable ? 1 : epochs) != plan_epochs || strobes.size() > 0 || plan_strobes.size() > 0)) begin
      return;
    end
    physical = first;
    for (int lane = 0; lane < lane_count; lane++) begin
      map[lane] = -1;
      if (lanes[lane]) begin
        if (physical >= LANES || plan_lane[physical]) begin
          return;
        end
        map[lane] = physical;
        physical++;
      end
    end

    plan_set = 1;
    plan_strobes = strobes;
    plan_epochs = scalable ? 1 : epochs;
    plan_window = window;
    plan_dump_shift = dump_shift;
    plan_mag_shift = mag_shift;
    position = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (map[lane] < 0) begin
        continue;
      end
      physical = map[lane];
      plan_lane[physical] = 1;
      plan_scalable[physical] = scalable;
      plan_case_epochs[physical] = epochs;
      for (int rank = 0; rank < rank_count; rank++) begin
        logic [63:0] word;
        word = (position < values.size()) ? values[position] : '0;
        if (word[63:61] != lane || word[60:59] != rank || word[47:40] != 0 ||
            word[39] != (position == results - 1)) begin
          fail($sformatf("expected.hex of %s: word %0d (0x%016h) out of lane order", name, position, word));
        end
        word[63:61] = 3'(physical);
        word[39] = 1'b0;
        plan_list[physical][rank] = word;
        position++;
      end
      load_stimulus($sformatf("tests/cases/%s/stim%0d.hex", name, lane), words, physical);
    end
    foreach (addresses[k]) begin
      logic [11:0] address;
      int lane;
      address = addresses[k];
      if (address == ADDR_CONTROL || address == ADDR_LANE_ENABLE || address == ADDR_LANE_FLAGS) begin
        fail($sformatf("%s writes 0x%03h, which the bench owns", name, address));
      end
      if (address >= 12'h100) begin
        lane = (address - 12'h100) / 12'h40;
        if (lane >= LANES || map[lane] < 0 || (address - 12'h100) % 12'h40 == DESKEW) begin
          fail($sformatf("%s writes 0x%03h, outside its lanes or bench-owned", name, address));
          continue;
        end
        address = address + 12'((map[lane] - lane) * 'h40);
      end
      plan_address.push_back(address);
      plan_data.push_back(data[k]);
    end
    added = 1;
    $display("case %s: lanes 0x%02h from lane %0d, %0d words, %0d epochs (run at %0d), window %0d",
             name, lanes, first, words, epochs, plan_epochs, window);
  endtask

  task automatic load_stimulus(input string path, input int words, input int lane);
    logic [63:0] values [$];
    read_hex_file(path, words, 0, values);
    for (int k = 0; k < words && k < values.size(); k++) begin
      table_words[lane][k] = values[k][31:0];
    end
    lane_length[lane] = 4 * words;
    lane_mode[lane] = MODE_TABLE;
  endtask

  // the plan's register writes, then the survey settings at the epoch count it runs with
  task automatic apply_plan();
    foreach (plan_address[k]) begin
      apb_write(plan_address[k], plan_data[k]);
    end
    apb_write(ADDR_EPOCHS, plan_epochs);
    apb_write(ADDR_WINDOW, plan_window);
    apb_write(ADDR_DUMP_SHIFT, plan_dump_shift);
    apb_write(ADDR_MAG_SHIFT, plan_mag_shift);
    strobe_period = 8 * plan_window;
  endtask

  // the plan's own strobes, counted from the survey's first; the period holds after the last
  task automatic follow_schedule(input longint first);
    fork
      begin
        for (int k = 1; k < plan_strobes.size(); k++) begin
          wait_edge(first + plan_strobes[k - 1] + 1);
          strobe_next = first + plan_strobes[k];
        end
      end
    join_none
  endtask

  // alignment from the epoch snapshot

  int lane_deskew [LANES];
  longint calib_sample [LANES];
  longint calib_strobe [LANES];
  longint read_latency = -1;

  task automatic set_deskew(input int lane, input int deskew);
    lane_deskew[lane] = deskew;
    apb_write(lane_reg(lane, DESKEW), deskew);
  endtask

  // sample P of the word F words before the newest visible word enters the delay line
  // in the epoch cycle. A lane that starts its buffer at eight words takes its words as long
  // after they are written as every other lane that did so.
  task automatic calibrate(input int lane, input bit from_start);
    logic [31:0] status;
    int count;
    int fill;
    int phase;
    longint write_edge;
    longint latency;
    count = strobe_count;
    apb_read(lane_reg(lane, LANE_STATUS), status);
    if (strobe_count != count || snapshot_strobe != strobe_last) begin
      fail($sformatf("lane %0d status read crossed an epoch", lane));
    end
    if (!status[4] || (from_start && !status[0])) begin
      fail($sformatf("lane %0d is not running at calibration (STATUS 0x%05h)", lane, status));
    end
    fill = status[12:8];
    phase = status[14:13];
    calib_sample[lane] = 4 * (snapshot_newest[lane] - fill) + phase;
    calib_strobe[lane] = snapshot_strobe;

    // reading starts at a set fill level and then takes a word every four cycles, so every lane
    // moves sample 0 of a word into the delay line the same number of core edges after the rclk
    // edge that wrote it, whatever its rclk phase
    write_edge = snapshot_newest[lane] - fill + 1;
    if (snapshot_count[lane] - write_edge >= RING) begin
      fail($sformatf("lane %0d fill %0d reaches beyond the edge history", lane, fill));
    end
    latency = snapshot_strobe + 4 - phase - longint'($floor(snapshot_time[lane][write_edge % RING] / period_ns));
    if (!from_start) begin
      latency = read_latency;
    end else if (read_latency < 0) begin
      read_latency = latency;
    end else if (latency != read_latency) begin
      fail($sformatf("lane %0d takes its words %0d core edges after they are written, another lane %0d",
                     lane, latency, read_latency));
    end
    $display("lane %0d: fill %0d, phase %0d, newest word %0d, sample %0d at strobe edge %0d, read latency %0d",
             lane, fill, phase, snapshot_newest[lane], calib_sample[lane], snapshot_strobe, latency);
  endtask

  // The sample in the delay line at the epoch cycle, from the status of this epoch, must be the
  // calibrated one moved on by the core cycles since, whatever the lane went through.
  task automatic check_alignment(input int lane);
    logic [31:0] status;
    int count;
    longint sample;
    longint expected;
    count = strobe_count;
    apb_read(lane_reg(lane, LANE_STATUS), status);
    if (strobe_count != count || snapshot_strobe != strobe_last) begin
      fail($sformatf("lane %0d status read crossed an epoch", lane));
    end
    if (!status[4]) begin
      fail($sformatf("lane %0d is not reading at its alignment check (STATUS 0x%05h)", lane, status));
      return;
    end
    if (snapshot_count[lane] - (snapshot_newest[lane] - status[12:8] + 1) >= RING) begin
      fail($sformatf("lane %0d fill %0d reaches beyond the edge history", lane, status[12:8]));
    end
    sample = 4 * (snapshot_newest[lane] - status[12:8]) + status[14:13];
    expected = calib_sample[lane] + (snapshot_strobe - calib_strobe[lane]);
    if (sample != expected) begin
      fail($sformatf("lane %0d has moved by %0d samples from its calibrated alignment (fill %0d, phase %0d)", lane,
                     sample - expected, status[12:8], status[14:13]));
    end
  endtask

  // Core cycles by which the newest written word becomes visible ahead of the cycle that reads it,
  // from the calibrated alignment, so 0 is the last position without underflow. Word w is written
  // at rclk edge w + 1, and its sample 0 enters the delay line in the cycle after its read.
  function automatic longint read_margin(input int lane);
    longint word;
    longint visible;
    longint read_cycle;
    word = rclk_count[lane] - 1;
    visible = longint'($floor(rclk_time[lane][rclk_count[lane] % RING] / period_ns)) + 2;
    read_cycle = 4 * word - calib_sample[lane] + calib_strobe[lane] + 3;
    return read_cycle - visible;
  endfunction

  // LANE_STATUS bit 7 of every lane in lanes against the calibrated mask
  task automatic check_calibrated(input logic [7:0] lanes, input logic [7:0] calibrated);
    logic [31:0] status;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lanes[lane]) begin
        apb_read(lane_reg(lane, LANE_STATUS), status);
        if (status[7] !== !calibrated[lane]) begin
          fail($sformatf("lane %0d reads %0s (LANE_STATUS 0x%05h)", lane,
                         status[7] ? "uncalibrated" : "calibrated", status));
        end
      end
    end
  endtask

  // table sample 0 becomes epoch sample 0 of the epoch that starts at strobe edge first
  task automatic align(input int lane, input longint first);
    lane_origin[lane] = calib_sample[lane] - lane_deskew[lane] + (first - calib_strobe[lane]);
  endtask

  // surveys and expected lists

  logic [7:0] survey_number = 0;
  logic [63:0] expected_list [$];

  function automatic logic [63:0] result_word(input int lane, input int rank, input int phase, input int bin,
                                              input bit error, input bit saturation, input bit no_data,
                                              input logic [31:0] power);
    return {3'(lane), 2'(rank), 6'(phase), 5'(bin), 8'd0, 1'b0, error, saturation, no_data, 4'd0, power};
  endfunction

  // a one-epoch table gives every epoch the same bins, so k epochs give k / E of the case's power
  task automatic expect_plan_lane(input int lane, input int epochs);
    logic [63:0] word;
    for (int rank = 0; rank < rank_count; rank++) begin
      word = plan_list[lane][rank];
      if (epochs != plan_case_epochs[lane]) begin
        if (!plan_scalable[lane]) begin
          fail($sformatf("lane %0d list cannot be scaled to %0d epochs", lane, epochs));
        end
        word[31:0] = word[31:0] / plan_case_epochs[lane] * epochs;
      end
      expected_list.push_back(word);
    end
  endtask

  // zero samples give zero power everywhere; ties go to code phase 0, and bin 0 fails its test
  task automatic expect_zero_lane(input int lane, input bit error);
    for (int rank = 0; rank < rank_count; rank++) begin
      expected_list.push_back(result_word(lane, rank, 0, rank + 1, error, 0, 0, 0));
    end
  endtask

  task automatic expect_no_data_lane(input int lane, input bit error);
    for (int rank = 0; rank < rank_count; rank++) begin
      expected_list.push_back(result_word(lane, rank, 0, 0, error, 0, 1, 0));
    end
  endtask

  function automatic bit plan_saturates(input int lane);
    bit flag;
    flag = 0;
    for (int rank = 0; rank < rank_count; rank++) begin
      flag |= plan_list[lane][rank][37];
    end
    return flag;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("0x%016h (lane %0d rank %0d phase %0d bin %0d survey %0d last %0d error %0d sat %0d no-data %0d power %0d)",
                     word, word[63:61], word[60:59], word[58:53], word[52:48], word[47:40], word[39], word[38],
                     word[37], word[36], word[31:0]);
  endfunction

  // compares the first count words of the expected list, count < 0 for all of it
  task automatic check_results(input longint deadline, input int count);
    logic [63:0] expected;
    logic [63:0] got;
    if (count < 0) begin
      count = expected_list.size();
      if (count > 0) begin
        expected_list[count - 1][39] = 1'b1;
      end
    end
    while (received.size() < count && edge_now() < deadline) begin
      @(posedge core_clk);
    end
    if (received.size() < count) begin
      fail($sformatf("%0d of %0d result words arrived by edge %0d", received.size(), count, deadline));
    end
    for (int k = 0; k < count && received.size() > 0; k++) begin
      expected = expected_list.pop_front();
      got = received.pop_front();
      if ((got & ~SURVEY_FIELD) !== expected || got[47:40] !== survey_number) begin
        expected[47:40] = survey_number;
        fail($sformatf("result word %0d is %s, expected %s", k, describe(got), describe(expected)));
      end
    end
  endtask

  task automatic check_quiet();
    if (received.size() != 0) begin
      fail($sformatf("%0d unexpected result word(s), first %s", received.size(), describe(received[0])));
      received.delete();
    end
  endtask

  task automatic start_survey(input longint first);
    logic [31:0] status;
    if (strobe_next != first || first - edge_now() < 500) begin
      fail("bench started a survey too close to the epoch strobe");
    end
    apb_write(ADDR_CONTROL, 1);
    survey_number++;
    apb_read(ADDR_STATUS, status);
    if (strobe_next != first) begin
      fail("survey start crossed the epoch strobe");
    end
    check_value("STATUS after START", status[15:0], {survey_number, 8'h01});
    $display("survey %0d starts at edge %0d", survey_number, first);
  endtask

  task automatic wait_not_busy(input longint deadline);
    logic [31:0] status;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) begin
        return;
      end
      if (edge_now() > deadline) begin
        fail("STATUS.busy stays high");
        return;
      end
      wait_cycles(500);
    end
  endtask

  // the survey can start at the next strobe only if there is time to align first
  task automatic next_survey_edge(output longint first);
    if (strobe_next - edge_now() < 1000) begin
      wait_edge(strobe_next + 1);
    end
    first = strobe_next;
  endtask

  task automatic calibrate_lanes(input logic [7:0] lanes);
    longint strobe;
    wait_strobe(strobe);
    wait_cycles(300);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lanes[lane]) begin
        calibrate(lane, 1);
      end
    end
  endtask

  task automatic align_lanes(input longint first);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_mode[lane] == MODE_TABLE) begin
        align(lane, first);
      end
    end
  endtask

  // resets and start-up

  task automatic initial_reset();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_rst_n[lane] = 1'b0;
    end
    #(15.0 * period_ns);
    judging = 1;
    #(5.13 * period_ns);
    apb_presetn = 1'b1;
    for (int lane = 0; lane < lane_count; lane++) begin
      #(0.71 * period_ns) lane_rst_n[lane] = 1'b1;
    end
    #(6.37 * period_ns) core_rst_n = 1'b1;
    ready_request = 1'b1;
    wait_cycles(100);
    wait_apb_ready();
  endtask

  task automatic core_reset(input real width);
    core_rst_n = 1'b0;
    #(width * period_ns) core_rst_n = 1'b1;
    survey_number = 0;
  endtask

  // runs

  task automatic test_workload();
    int deskew [LANES];
    bit added;
    longint strobe;
    longint first;
    logic [31:0] value;
    logic [31:0] progress [LANES];
    longint smallest;
    deskew = '{0, 32, 13, 7, 21, 2, 30, 16};
    clear_plan();
    add_case("workload", 0, added);
    if (!added) begin
      fail("the workload case does not fit an empty plan");
    end
    plan_epochs = plan_case_epochs[0];
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!plan_lane[lane]) begin
        fail("the workload case must hold every lane");
      end
    end
    if (plan_epochs < 3) begin
      fail("the workload case must span at least three epochs");
    end
    apply_plan();
    for (int lane = 0; lane < lane_count; lane++) begin
      set_deskew(lane, deskew[lane]);
    end

    // lanes wait thousands of cycles for their first epoch without an error
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);
    start_strobes(edge_now() + 5317);
    wait_cycles(3000);
    check_register(ADDR_LANE_STATE, 32'h0000_0000);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0000);
    wait_strobe(strobe);
    wait_cycles(300);
    check_register(ADDR_LANE_STATE, 32'h0000_FF00);
    for (int lane = 0; lane < lane_count; lane++) begin
      calibrate(lane, 1);
    end
    check_calibrated(8'hFF, 8'hFF);

    next_survey_edge(first);
    align_lanes(first);
    start_survey(first);
    $display("FIGURE survey_start_ns %0d", longint'(first * period_ns));

    // progress in steady state, one epoch apart. The back end takes the lanes in order and ends
    // an epoch about 10,500 cycles after its strobe, within the five windows the ring allows.
    wait_edge(first + strobe_period + 5 * plan_window + 1000);
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_read(lane_reg(lane, PROGRESS), progress[lane]);
      check_value($sformatf("lane %0d PROGRESS after one epoch", lane), progress[lane], BINS_PER_EPOCH);
    end
    wait_edge(first + 2 * strobe_period + 5 * plan_window + 1000);
    smallest = -1;
    for (int lane = 0; lane < lane_count; lane++) begin
      apb_read(lane_reg(lane, PROGRESS), value);
      value = value - progress[lane];
      check_value($sformatf("lane %0d bins in one epoch", lane), value, BINS_PER_EPOCH);
      if (smallest < 0 || value < smallest) begin
        smallest = value;
      end
    end
    $display("FIGURE lane_bins_per_epoch %0d", smallest);

    for (int lane = 0; lane < lane_count; lane++) begin
      expect_plan_lane(lane, plan_epochs);
    end
    check_results(first + (plan_epochs + 1) * strobe_period, -1);
    $display("FIGURE survey_end_ns %0d", longint'(edge_now() * period_ns));
    wait_not_busy(edge_now() + 2000);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h00});
    for (int lane = 0; lane < lane_count; lane++) begin
      check_register(lane_reg(lane, EPOCHS_DONE), plan_epochs);
    end
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS error and gap", value[15:0], 16'h0000);
  endtask

  task automatic test_idle();
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_mode[lane] = MODE_NOISE;
    end
    start_strobes(edge_now() + 1234);
    wait_cycles(500);
    check_register(ADDR_LANE_STATE, 32'h0000_00FF);
    $display("FIGURE idle_start_ns %0d", longint'(edge_now() * period_ns));
    wait_cycles(30000);
    $display("FIGURE idle_end_ns %0d", longint'(edge_now() * period_ns));
    check_register(ADDR_LANE_STATE, 32'h0000_00FF);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0000);
    check_register(ADDR_STATUS, 32'h0000_0000);
  endtask

  // accesses starting this late after core_rst_n rises must not error
  function automatic real apb_ready_limit(input real release_time);
    return release_time + 60.0 * period_ns + 2.0 * period_ns;
  endfunction

  task automatic access_after_core_reset(input real release_time);
    logic [31:0] value;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(0, ADDR_ID, 0, value, error, aborted);
      if (!error) begin
        check_value("ID after core reset", value, ID_VALUE);
        return;
      end
      if (apb_start_time >= apb_ready_limit(release_time)) begin
        fail($sformatf("APB access started %0.1f ns after core_rst_n rose still errors",
                       apb_start_time - release_time));
        return;
      end
    end
    fail("APB accesses keep erroring after core reset");
  endtask

  task automatic test_resets();
    int deskew [LANES];
    longint first;
    logic [31:0] value;
    bit error;
    bit aborted;
    real release_time;
    real setup_time;
    real offset;
    deskew = '{3, 30, 0, 32, 11, 19, 26, 7};
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_mode[lane] = MODE_ZERO;
      set_deskew(lane, deskew[lane]);
    end
    apb_write(ADDR_WINDOW, 2500);
    apb_write(ADDR_EPOCHS, 1);
    strobe_period = EPOCH_CYCLES;
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);
    start_strobes(edge_now() + 3000);
    first = strobe_next;
    start_survey(first);

    // no-data lists come straight after the strobe; sixteen words are taken, the rest stay queued
    ready_limit = received_total + 16;

    // each lane reset alone: the lane flags an error, leaves its epoch and is uncalibrated until its
    // deskew is written again, and the others run on
    for (int lane = 0; lane < lane_count; lane++) begin
      wait_edge(first + 1000 + 2000 * lane);
      #((0.37 + 0.11 * lane) * period_ns) lane_rst_n[lane] = 1'b0;
      #(10.9 * period_ns) lane_rst_n[lane] = 1'b1;
      wait_cycles(30);
      check_register(ADDR_LANE_FLAGS, 32'(1) << lane);
      apb_read(ADDR_LANE_STATE, value);
      check_value($sformatf("running lanes after lane %0d reset", lane), value[15:8], 8'(8'hFF << (lane + 1)));
      apb_write(ADDR_LANE_FLAGS, 32'(1) << lane);
      check_register(ADDR_LANE_FLAGS, 32'h0000_0000);
      check_calibrated(8'(1) << lane, 8'h00);
      set_deskew(lane, deskew[lane]);
    end

    // every lane rejoins at the next epoch; the survey's lists say no data with the error flag
    wait_edge(first + strobe_period + 300);
    apb_read(ADDR_LANE_STATE, value);
    check_value("running lanes after rejoin", value[15:8], 8'hFF);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0000);
    check_calibrated(8'hFF, 8'hFF);
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_no_data_lane(lane, 1);
    end
    expected_list[expected_list.size() - 1][39] = 1'b1;
    check_results(first + 2 * strobe_period, 16);
    wait_not_busy(edge_now() + 5000);
    wait_cycles(10);
    if (!res_valid) begin
      fail("result words are not queued before the core reset");
    end

    // core reset with words queued and an apb read in flight
    fork
      begin
        apb_access(0, ADDR_ID, 0, value, error, aborted);
        if (!error) begin
          fail("APB read in flight across core reset completes without apb_pslverr");
        end
      end
      begin
        wait (apb_penable);
        #(3.1 * period_ns) core_rst_n = 1'b0;
      end
    join
    #(40.3 * period_ns);
    core_rst_n = 1'b1;
    release_time = $realtime;
    survey_number = 0;
    access_after_core_reset(release_time);
    expected_list.delete();
    ready_request = 1'b1;
    check_register(ADDR_STATUS, 32'h0000_0000);
    check_register(ADDR_EPOCHS, 1);
    check_register(ADDR_WINDOW, 125000);
    check_register(ADDR_DUMP_SHIFT, 9);
    check_register(ADDR_MAG_SHIFT, 6);
    check_register(ADDR_LANE_ENABLE, 0);
    check_register(ADDR_LANE_FLAGS, 0);
    check_register(lane_reg(3, DESKEW), 0);
    check_register(lane_reg(5, CODE_LENGTH), 1);
    check_register(lane_reg(1, PROGRESS), 0);
    check_register(lane_reg(6, EPOCHS_DONE), 0);
    wait_cycles(2000);
    check_quiet();

    // an access during core reset errors and does not hang
    core_rst_n = 1'b0;
    wait_cycles(25);
    apb_read_error(ADDR_EPOCHS);
    apb_write_error(ADDR_EPOCHS, 77);
    #(0.43 * period_ns) core_rst_n = 1'b1;
    release_time = $realtime;
    access_after_core_reset(release_time);
    check_register(ADDR_EPOCHS, 1);

    // a 5 ns core reset pulse inside an access
    fork
      apb_read_error(ADDR_EPOCHS);
      begin
        wait (apb_penable);
        #(2.7 * period_ns) core_reset(5.0);
      end
    join
    release_time = $realtime;
    access_after_core_reset(release_time);

    // a write across the release of core_rst_n takes effect exactly when it does not error
    for (int step = 0; step < 14; step++) begin
      logic [31:0] written;
      written = 20 + step;
      offset = (-40.3 + 7.3 * step) * period_ns;
      wait_cycles(50);
      setup_time = next_pclk_edge($realtime + 60.0 * period_ns);
      core_rst_n = 1'b0;
      fork
        begin
          #(setup_time - $realtime - 6.0 * period_ns);
          apb_access(1, ADDR_EPOCHS, written, value, error, aborted);
          if (apb_start_time < setup_time - 0.01 || apb_start_time > setup_time + 0.01) begin
            fail("bench missed the planned APB setup edge");
          end
        end
        begin
          #(setup_time + offset - $realtime) core_rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      if (!error && release_time > apb_done_time) begin
        fail("APB write during core reset completes without apb_pslverr");
      end
      if (error) begin
        $display("write released %0.1f ns from its setup edge errors", offset);
      end else begin
        $display("write released %0.1f ns from its setup edge completes", offset);
      end
      survey_number = 0;
      access_after_core_reset(release_time);
      check_register(ADDR_EPOCHS, error ? 1 : written);
    end

    // core reset while every lane is off and gated, then enable
    wait_cycles(500);
    check_register(ADDR_LANE_STATE, 32'h0000_00FF);
    #(0.61 * period_ns);
    core_reset(20.0);
    release_time = $realtime;
    access_after_core_reset(release_time);
    wait_cycles(200);
    check_calibrated(8'hFF, 8'h00);
    for (int lane = 0; lane < lane_count; lane++) begin
      set_deskew(lane, deskew[7 - lane]);
    end
    apb_write(ADDR_WINDOW, 2500);
    apb_write(ADDR_EPOCHS, 1);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);
    start_strobes(edge_now() + 3000);
    first = strobe_next;
    start_survey(first);

    // apb_presetn alone during a write, with the survey running
    wait_edge(first + 2000);
    check_calibrated(8'hFF, 8'hFF);
    wait_edge(first + 3000);
    fork
      begin
        apb_access(1, lane_reg(0, DESKEW), deskew[7], value, error, aborted);
        if (!aborted) begin
          fail("bench APB write was not in flight at apb_presetn");
        end
      end
      begin
        wait (apb_penable);
        #(4.4 * period_ns) apb_presetn = 1'b0;
      end
    join
    #(25.3 * period_ns) apb_presetn = 1'b1;
    apb_access(0, lane_reg(3, DESKEW), 0, value, error, aborted);
    if (error || aborted) begin
      fail("APB access in the first cycle after apb_presetn errors");
    end
    check_value("lane 3 DESKEW after apb_presetn", value, deskew[4]);
    for (int lane = 0; lane < lane_count; lane++) begin
      check_register(lane_reg(lane, DESKEW), deskew[7 - lane]);
    end
    check_register(ADDR_EPOCHS, 1);
    check_register(ADDR_WINDOW, 2500);
    check_register(ADDR_DUMP_SHIFT, 9);
    check_register(ADDR_MAG_SHIFT, 6);
    check_register(ADDR_LANE_ENABLE, 32'h0000_00FF);

    for (int lane = 0; lane < lane_count; lane++) begin
      expect_zero_lane(lane, 0);
    end
    check_results(first + 2 * strobe_period, -1);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0000);

    // a strobe before the eighth dump abandons the epoch with an error, and the next one starts at once
    wait_edge(first + strobe_period + 1000);
    if (strobe_next - edge_now() < 2000) begin
      fail("bench left no room for the early strobe");
    end
    strobe_next = edge_now() + 300;
    wait_edge(strobe_next + 200);
    check_register(ADDR_LANE_FLAGS, 32'h0000_00FF);
    check_register(ADDR_LANE_STATE, 32'h0000_FF00);
  endtask

  // res_ready low for random stretches until the count of received words reaches target
  task automatic throttle(input int target, input int low_min, input int low_span, inout logic [31:0] seed);
    while (received_total < target) begin
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      ready_request = 1'b0;
      wait_cycles(low_min + int'(seed % low_span));
      ready_request = 1'b1;
      wait_cycles(1 + int'(seed[7:0] % 6));
    end
    ready_request = 1'b0;
  endtask

  task automatic test_lanes();
    int deskew [LANES];
    int done [LANES];
    bit added;
    longint first;
    logic [31:0] value;
    logic [31:0] seed;
    logic [7:0] lanes_survey;
    int start_total;
    longint strobe;
    longint deadline;
    int drifted;
    deskew = '{5, 0, 32, 9, 14, 27, 3, 20};
    done = '{2, 2, 2, 1, 0, 2, 1, 1};
    seed = 32'h1D87_2B41;
    clear_plan();
    add_case("workload", 0, added);
    if (!added) begin
      fail("the workload case does not fit an empty plan");
    end
    plan_epochs = 2;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!(lane inside {1, 2, 3, 5})) begin
        lane_mode[lane] = MODE_ZERO;
      end
    end
    apply_plan();
    for (int lane = 0; lane < lane_count; lane++) begin
      set_deskew(lane, deskew[lane]);
    end
    apb_write(ADDR_LANE_ENABLE, 32'h0000_06EF);
    start_strobes(edge_now() + 3000);
    calibrate_lanes(8'hEF);

    // a gap outside the survey keeps the timing of later samples
    wait_edge(strobe_last + 8000);
    insert_gap(1);
    wait_cycles(200);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0200);
    apb_write(ADDR_LANE_FLAGS, 32'h0000_0200);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0000);

    next_survey_edge(first);
    align_lanes(first);
    start_survey(first);

    // five words of wander are absorbed, nine are not. Seven words late leave lane 0's buffer empty
    // for two cycles after each read, and every read still finds its word.
    wait_edge(first + 2000);
    wander(0, -7);
    wander(2, 5);
    wander(5, -5);
    wander(6, 9);
    wander(7, -9);

    wait_edge(first + 5000);
    check_value("lane 0 read margin after seven words of wander", read_margin(0), 1);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_06E7);

    wait_edge(first + 12000);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS after wander", value[15:0], 16'h00C0);
    apb_write(ADDR_LANE_FLAGS, 32'h0000_00C0);

    // nine words put the calibrated word outside the buffer, so lanes 6 and 7 restart centred and
    // uncalibrated until their deskew is written, while five words leave lanes 2 and 5 calibrated
    check_calibrated(8'hE4, 8'h24);
    set_deskew(6, deskew[6]);
    set_deskew(7, deskew[7]);
    wait_cycles(200);
    check_calibrated(8'hC0, 8'hC0);

    // lanes 6 and 7 rejoin, lane 3 has stopped
    wait_edge(first + strobe_period + 1000);
    check_register(ADDR_LANE_STATE, 32'h0000_E718);

    // lane 4 starts at an arbitrary point of the last epoch and completes none
    wait_edge(first + strobe_period + 3333);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_06F7);

    // lane 5 is turned off in the last epoch, which it still completes
    wait_edge(first + strobe_period + 4000);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_06D7);

    // a gap inside the survey flags the lane
    wait_edge(first + strobe_period + 5000);
    insert_gap(0);
    wait_cycles(200);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS after gap", value[15:0], 16'h0100);
    apb_write(ADDR_LANE_FLAGS, 32'h0000_0100);
    wait_cycles(1500);
    apb_read(ADDR_LANE_STATE, value);
    check_value("lane 4 running before its first epoch", value[12], 1'b0);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS before the last strobe", value[15:0], 16'h0000);
    wait_edge(first + 2 * strobe_period + 500);
    apb_read(ADDR_LANE_STATE, value);
    check_value("lane 4 running after its first epoch", value[12], 1'b1);
    check_value("lane 5 running after the survey", value[13], 1'b0);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS after the last strobe", value[15:0], 16'h0000);
    check_register(ADDR_LANE_ENABLE, 32'h0000_06D1);

    expect_zero_lane(0, 1);
    expect_plan_lane(1, 2);
    expect_plan_lane(2, 2);
    expect_plan_lane(3, 1);
    expect_no_data_lane(4, 0);
    expect_plan_lane(5, 2);
    expect_zero_lane(6, 1);
    expect_zero_lane(7, 1);
    expected_list[expected_list.size() - 1][39] = 1'b1;

    // ten words through long stalls, then the rest stay queued
    start_total = received_total;
    throttle(start_total + 10, 200, 1300, seed);
    wait_not_busy(first + 3 * strobe_period);
    for (int lane = 0; lane < lane_count; lane++) begin
      check_register(lane_reg(lane, EPOCHS_DONE), done[lane]);
    end
    lanes_survey = survey_number;

    // a one-lane survey whose list finds words queued is dropped
    apb_write(ADDR_LANE_ENABLE, 32'h0000_0001);
    apb_write(ADDR_EPOCHS, 1);
    next_survey_edge(first);
    start_survey(first);
    wait_edge(first + strobe_period + 1000);
    wait_not_busy(first + 2 * strobe_period);
    apb_read(ADDR_STATUS, value);
    check_value("STATUS after the dropped survey", value[15:0], {survey_number, 8'h02});
    check_value("words delivered before the stall", received_total - start_total, 10);

    throttle(start_total + 32, 20, 380, seed);
    survey_number = lanes_survey;
    check_results(edge_now() + 1000, -1);
    survey_number = lanes_survey + 1;
    ready_request = 1'b1;
    wait_cycles(3000);
    check_quiet();
    apb_write(ADDR_STATUS, 32'h0000_0002);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h00});

    // Lane 0, still seven words late, drifts on by 2 ps a cycle until its buffer first underflows,
    // and then holds that phase. Its calibrated word is now too close to the write pointer for a
    // restart on schedule, so the lane must restart centred and uncalibrated, and rejoin. In 2 ps
    // steps its edges meet core edges on the way, which the synchronizers must take either way.
    check_value("lane 0 read margin before the drift", read_margin(0), 1);
    apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
    wander_step[0] = 0.001;
    wander_cycles[0] = 1500;
    value = '0;
    while (!value[0] && wander_cycles[0] > 0) begin
      apb_read(ADDR_LANE_FLAGS, value);
    end
    drifted = 1500 - wander_cycles[0];
    wander_cycles[0] = 0;
    if (!value[0]) begin
      fail("lane 0 drifts 3 ns past seven words late without an underflow");
    end
    $display("lane 0 underflows %0d ps past seven words late", 2 * drifted);

    // centred restart
    deadline = edge_now() + 1000;
    do begin
      apb_read(lane_reg(0, LANE_STATUS), value);
    end while (!(value[7] && value[4]) && edge_now() < deadline);
    if (!(value[7] && value[4])) begin
      fail($sformatf("lane 0 is not reading uncalibrated 1,000 cycles after its underflow (LANE_STATUS 0x%05h)",
                     value));
    end
    apb_write(ADDR_LANE_FLAGS, 32'h0000_0001);
    wait_cycles(3000);
    apb_read(ADDR_LANE_FLAGS, value);
    if (value[0]) begin
      fail("lane 0 flags a buffer error again within 3,000 cycles of its first");
    end
    wait_strobe(strobe);
    wait_cycles(300);
    apb_read(ADDR_LANE_STATE, value);
    check_value("lane 0 running in the epoch after its restart", value[8], 1'b1);
  endtask

  // Every lane takes the same stimulus, so a lane that keeps its calibrated alignment gives the
  // same list as lanes 0, 6 and 7, which are left alone. The lists change with a shift of one
  // to three samples or of one to three words.
  task automatic test_restarts();
    int deskew [LANES];
    bit added;
    longint first;
    longint ended;
    longint strobe;
    logic [31:0] value;
    deskew = '{7, 0, 32, 15, 26, 3, 19, 11};
    clear_plan();
    add_case("deskew", 0, added);
    if (!added) begin
      fail("the deskew case does not fit an empty plan");
    end
    apply_plan();

    // the core reset has left every lane uncalibrated, and a deskew write calibrates it at its buffer start
    check_calibrated(8'hFF, 8'h00);
    for (int lane = 0; lane < lane_count; lane++) begin
      set_deskew(lane, deskew[lane]);
    end
    check_calibrated(8'hFF, 8'h00);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);
    start_strobes(edge_now() + 3000);
    calibrate_lanes(8'hFF);
    check_calibrated(8'hFF, 8'hFF);

    // lanes 1, 2, 3 and 5 stop at the next strobe
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00D1);
    wait_strobe(strobe);
    wait_cycles(1000);
    apb_read(ADDR_LANE_STATE, value);
    check_value("idle lanes after lanes 1, 2, 3 and 5 are turned off", value[7:0], 8'h2E);

    // while they are off, lane 2's clock falls three words behind, lane 3's runs 3 ns ahead and
    // lane 5's write side is reset for 1 us
    wander(2, -3);
    wander_steps(3, 75);
    #(0.37 * period_ns) lane_rst_n[5] = 1'b0;
    #(1000.0 * period_ns) lane_rst_n[5] = 1'b1;

    // lane 4 stays on and overflows while its clock runs eight words ahead, and the clock is back
    // in place before the restart takes its read position
    wait_edge(strobe + 3000);
    jump_and_return(4);
    wait_cycles(1000);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS after lane 4 ran ahead", {value[15:8], value[7:0] & 8'hDF}, 16'h0010);
    wait_edge(strobe + 6000);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);

    // lane 5 is uncalibrated and takes no part in the survey, the lists come with res_ready toggling
    // in every cycle
    next_survey_edge(first);
    align_lanes(first);
    apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
    start_survey(first);
    ready_pattern = READY_TOGGLE;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane != 5) begin
        expect_plan_lane(lane, plan_epochs);
      end
    end

    // every other lane is back at its calibrated alignment, sample for sample
    wait_edge(first + 300);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane != 5) begin
        check_alignment(lane);
      end
    end
    check_calibrated(8'hFF, 8'hDF);

    // the status snapshot that software reads to write the deskew
    wait_edge(first + strobe_period + 300);
    calibrate(5, 0);
    check_results(first + 2 * strobe_period, -1);
    wait_not_busy(edge_now() + 5000);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS error and gap after the first survey", {value[15:8], value[7:0] & 8'hDF}, 16'h0000);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h00});

    // its deskew write calibrates lane 5 at once, since its buffer is reading, and the next survey
    // starts at the first strobe after the busy flag falls. Every lane takes part. Lane 7 is turned
    // off in the survey's last epoch and still sends its list, and the lists come in random bursts
    // of res_ready.
    set_deskew(5, deskew[5]);
    wait_cycles(200);
    check_calibrated(8'h20, 8'h20);
    ended = first + strobe_period;
    next_survey_edge(first);
    if (first != ended + strobe_period) begin
      fail($sformatf("survey %0d could not start at the first strobe after survey %0d ended", survey_number + 1,
                     survey_number));
    end
    align_lanes(first);
    apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
    start_survey(first);
    ready_pattern = READY_BURSTS;
    wait_edge(first + 4000);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_007F);
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_plan_lane(lane, plan_epochs);
    end
    check_results(first + 2 * strobe_period, -1);
    wait_not_busy(edge_now() + 5000);
    for (int lane = 0; lane < lane_count; lane++) begin
      check_register(lane_reg(lane, EPOCHS_DONE), 1);
    end

    // back to back again, and lane 7, turned on during the survey's only epoch, completes none
    ended = first + strobe_period;
    next_survey_edge(first);
    if (first != ended + strobe_period) begin
      fail($sformatf("survey %0d could not start at the first strobe after survey %0d ended", survey_number + 1,
                     survey_number));
    end
    align_lanes(first);
    apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
    start_survey(first);
    ready_pattern = READY_TOGGLE;
    wait_edge(first + 5000);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);
    for (int lane = 0; lane < lane_count - 1; lane++) begin
      expect_plan_lane(lane, plan_epochs);
    end
    expect_no_data_lane(7, 0);

    // lane 7 resumed at its calibrated alignment
    wait_edge(first + strobe_period + 300);
    check_alignment(7);
    check_results(first + 2 * strobe_period, -1);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS error and gap after the last survey", value[15:0], 16'h0000);
    wait_not_busy(edge_now() + 5000);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h00});
    check_register(lane_reg(7, EPOCHS_DONE), 0);
    check_calibrated(8'hFF, 8'hFF);
    ready_pattern = READY_LEVEL;
  endtask

  // A strobe 3,000 cycles after the one that ends epoch 0 abandons epoch 1 while the back end reads
  // epoch 0 of every lane in turn. Epoch 2's first dumps must not reach epoch 0's slots, so every
  // list is the model's, with the lane error flag. The lists come with res_ready toggling.
  task automatic test_backend();
    int deskew [LANES];
    bit added;
    longint first;
    longint last;
    logic [31:0] value;
    deskew = '{18, 5, 29, 0, 12, 32, 9, 23};
    clear_plan();
    add_case("early_strobe", 0, added);
    if (!added || plan_strobes.size() != plan_epochs + 1) begin
      fail("the early_strobe case does not fit an empty plan with its strobes");
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!plan_lane[lane]) begin
        fail("the early_strobe case must hold every lane");
      end
    end
    apply_plan();
    for (int lane = 0; lane < lane_count; lane++) begin
      set_deskew(lane, deskew[lane]);
    end
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);
    start_strobes(edge_now() + 3100);
    calibrate_lanes(8'hFF);

    next_survey_edge(first);
    align_lanes(first);
    apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
    start_survey(first);
    follow_schedule(first);
    ready_pattern = READY_TOGGLE;
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_plan_lane(lane, plan_epochs);
    end
    last = first + plan_strobes[plan_strobes.size() - 1];
    check_results(last + strobe_period, -1);
    if (strobe_last < last) begin
      fail("the survey's last strobe has not come");
    end
    wait_not_busy(edge_now() + 5000);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h00});
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS error and gap after the early strobe", value[15:0], 16'h00FF);
    for (int lane = 0; lane < lane_count; lane++) begin
      check_register(lane_reg(lane, EPOCHS_DONE), 2);
    end
    ready_pattern = READY_LEVEL;
  endtask

  // Lane 5 is reset after the survey's last strobe, while the back end ranks its list, once early
  // and once late in the ranking. The lane no longer takes part, so its list is dropped, and lane 2's
  // list must come whole.
  task automatic test_dropped_lists();
    int deskew [LANES];
    int offsets [2];
    bit added;
    longint first;
    longint ended;
    logic [31:0] value;
    deskew = '{0, 0, 4, 0, 0, 12, 0, 0};
    offsets = '{3400, 3900};
    clear_plan();
    add_case("workload", 0, added);
    if (!added) begin
      fail("the workload case does not fit an empty plan");
    end
    plan_epochs = 1;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane != 2 && lane != 5) begin
        lane_mode[lane] = MODE_ZERO;
      end
    end
    apply_plan();
    set_deskew(2, deskew[2]);
    set_deskew(5, deskew[5]);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_0024);
    start_strobes(edge_now() + 3000);
    calibrate_lanes(8'h24);

    for (int round = 0; round < 2; round++) begin
      next_survey_edge(first);
      align_lanes(first);
      apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
      start_survey(first);
      ended = first + strobe_period;
      wait_edge(ended + offsets[round]);
      #(0.37 * period_ns) lane_rst_n[5] = 1'b0;
      #(9.0 * period_ns) lane_rst_n[5] = 1'b1;
      expect_plan_lane(2, plan_epochs);
      check_results(ended + strobe_period, -1);
      wait_not_busy(edge_now() + 5000);
      wait_cycles(20);
      check_quiet();
      apb_read(ADDR_LANE_FLAGS, value);
      check_value("LANE_FLAGS error and gap after lane 5 left", value[15:0], 16'h0020);

      // recalibrated for the next round
      set_deskew(5, deskew[5]);
      wait_cycles(200);
      check_calibrated(8'h24, 8'h24);
    end
  endtask

  // Lane 6 is reset in the epoch before the survey and lane 1 in its first epoch, and both run
  // uncalibrated until their deskew is written again, unchanged, in epoch 2. An epoch that a lane
  // completes while uncalibrated is not accumulated, so both lists hold epochs 2 and 3, and lane 3,
  // left alone, all four.
  task automatic test_uncalibrated_epochs();
    int deskew [LANES];
    bit added;
    longint first;
    logic [31:0] value;
    deskew = '{0, 21, 0, 6, 0, 0, 15, 0};
    clear_plan();
    add_case("workload", 0, added);
    if (!added) begin
      fail("the workload case does not fit an empty plan");
    end
    plan_epochs = 4;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!(lane inside {1, 3, 6})) begin
        lane_mode[lane] = MODE_ZERO;
      end
    end
    apply_plan();
    set_deskew(1, deskew[1]);
    set_deskew(3, deskew[3]);
    set_deskew(6, deskew[6]);
    apb_write(ADDR_LANE_ENABLE, 32'h0000_004A);
    start_strobes(edge_now() + 3000);
    calibrate_lanes(8'h4A);

    next_survey_edge(first);
    align_lanes(first);
    apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
    start_survey(first);

    // lane 6 before the survey
    wait_edge(first - strobe_period + 5000);
    #(0.37 * period_ns) lane_rst_n[6] = 1'b0;
    #(9.0 * period_ns) lane_rst_n[6] = 1'b1;
    wait_cycles(30);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0040);
    check_calibrated(8'h40, 8'h00);

    // lane 1 in epoch 0
    wait_edge(first + 5000);
    #(0.37 * period_ns) lane_rst_n[1] = 1'b0;
    #(9.0 * period_ns) lane_rst_n[1] = 1'b1;
    wait_cycles(30);
    check_register(ADDR_LANE_FLAGS, 32'h0000_0042);
    check_calibrated(8'h4A, 8'h08);
    apb_write(ADDR_LANE_FLAGS, 32'h0000_0042);

    // both have restarted centred, where they were calibrated
    wait_edge(first + strobe_period + 300);
    check_alignment(1);
    check_alignment(6);
    check_calibrated(8'h42, 8'h00);

    // a deskew write well inside epoch 2 calibrates them in place
    wait_edge(first + 2 * strobe_period + 5000);
    set_deskew(1, deskew[1]);
    set_deskew(6, deskew[6]);
    wait_cycles(200);
    check_calibrated(8'h4A, 8'h4A);

    // the reset in the survey flags lane 1's words
    expect_plan_lane(1, 2);
    for (int rank = 0; rank < rank_count; rank++) begin
      expected_list[expected_list.size() - 1 - rank][38] = 1'b1;
    end
    expect_plan_lane(3, plan_epochs);
    expect_plan_lane(6, 2);
    check_results(first + (plan_epochs + 1) * strobe_period, -1);
    wait_not_busy(edge_now() + 5000);
    apb_read(lane_reg(1, EPOCHS_DONE), value);
    check_value("lane 1 EPOCHS_DONE", value, 2);
    apb_read(lane_reg(3, EPOCHS_DONE), value);
    check_value("lane 3 EPOCHS_DONE", value, plan_epochs);
    apb_read(lane_reg(6, EPOCHS_DONE), value);
    check_value("lane 6 EPOCHS_DONE", value, 2);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS error and gap after the survey", value[15:0], 16'h0000);
  endtask

  // register tables, run by one loop each

  logic [11:0] table_address [$];
  logic [31:0] table_written [$];
  logic [31:0] table_expected [$];

  function automatic void add_entry(input logic [11:0] address, input logic [31:0] written,
                                    input logic [31:0] expected);
    table_address.push_back(address);
    table_written.push_back(written);
    table_expected.push_back(expected);
  endfunction

  // kind 0 reads, 1 writes then reads, 2 writes expecting an error, 3 reads expecting an error
  task automatic run_table(input int kind);
    logic [31:0] value;
    for (int k = 0; k < table_address.size(); k++) begin
      if (kind == 1 || kind == 4) begin
        apb_write(table_address[k], table_written[k]);
      end
      if (kind == 2) begin
        apb_write_error(table_address[k], table_written[k]);
      end
      if (kind == 3) begin
        apb_read_error(table_address[k]);
      end
      if (kind <= 1) begin
        apb_read(table_address[k], value);
        check_value($sformatf("register 0x%03h (written 0x%0h)", table_address[k], table_written[k]),
                    value, table_expected[k]);
      end
    end
    table_address.delete();
    table_written.delete();
    table_expected.delete();
  endtask

  function automatic logic [31:0] pattern(input logic [11:0] address);
    return {address, 4'hA, ~address, 4'h5} ^ 32'h3C96_0000;
  endfunction

  function automatic void add_reset_values();
    add_entry(ADDR_ID, 0, ID_VALUE);
    add_entry(ADDR_CONTROL, 0, 0);
    add_entry(ADDR_STATUS, 0, 0);
    add_entry(ADDR_EPOCHS, 0, 1);
    add_entry(ADDR_WINDOW, 0, 125000);
    add_entry(ADDR_DUMP_SHIFT, 0, 9);
    add_entry(ADDR_MAG_SHIFT, 0, 6);
    add_entry(ADDR_LANE_ENABLE, 0, 0);
    add_entry(ADDR_LANE_FLAGS, 0, 0);
    add_entry(ADDR_LANE_STATE, 0, 32'h0000_00FF);
    // a core reset leaves every lane idle and uncalibrated
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int offset = 0; offset <= EPOCHS_DONE; offset += 4) begin
        add_entry(lane_reg(lane, offset), 0, (offset == CODE_LENGTH) ? 1 : (offset == LANE_STATUS) ? 32'h0001_0080 : 0);
      end
    end
  endfunction

  function automatic logic [31:0] lane_value(input int lane, input int offset);
    case (offset)
      CARRIER_A, CARRIER_B, CODE_FREQ: return pattern(lane_reg(lane, offset));
      G1_TAPS, G2_TAPS, G1_INIT, G2_INIT: return pattern(lane_reg(lane, offset)) & 32'h3FFF;
      CODE_LENGTH: return 1000 + 37 * lane;
      default: return 1 + 4 * lane;
    endcase
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [$];
    longint strobe;

    // reset values, WINDOW among them
    add_reset_values();
    run_table(0);

    // every writable field holds its own value
    add_entry(ADDR_EPOCHS, 200, 200);
    add_entry(ADDR_WINDOW, 99999, 99999);
    add_entry(ADDR_DUMP_SHIFT, 3, 3);
    add_entry(ADDR_MAG_SHIFT, 21, 21);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int offset = 0; offset <= DESKEW; offset += 4) begin
        add_entry(lane_reg(lane, offset), lane_value(lane, offset), lane_value(lane, offset));
      end
    end
    run_table(4);
    add_entry(ADDR_EPOCHS, 0, 200);
    add_entry(ADDR_WINDOW, 0, 99999);
    add_entry(ADDR_DUMP_SHIFT, 0, 3);
    add_entry(ADDR_MAG_SHIFT, 0, 21);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int offset = 0; offset <= DESKEW; offset += 4) begin
        add_entry(lane_reg(lane, offset), 0, lane_value(lane, offset));
      end
    end
    run_table(0);

    // address bits 1:0 are ignored
    apb_write(ADDR_WINDOW + 12'h3, 54321);
    add_entry(ADDR_WINDOW + 12'h2, 0, 54321);
    add_entry(ADDR_EPOCHS + 12'h1, 0, 200);
    run_table(0);

    // ranges and reserved bits
    add_entry(ADDR_EPOCHS, 0, 1);
    add_entry(ADDR_EPOCHS, 1, 1);
    add_entry(ADDR_EPOCHS, 256, 256);
    add_entry(ADDR_EPOCHS, 257, 256);
    add_entry(ADDR_EPOCHS, 32'hFFFF_FE05, 5);
    add_entry(ADDR_EPOCHS, 32'hFFFF_FFFF, 256);
    add_entry(ADDR_WINDOW, 0, 2500);
    add_entry(ADDR_WINDOW, 2499, 2500);
    add_entry(ADDR_WINDOW, 2500, 2500);
    add_entry(ADDR_WINDOW, 125000, 125000);
    add_entry(ADDR_WINDOW, 125001, 125000);
    add_entry(ADDR_WINDOW, 32'hFFFF_FFFF, 125000);
    add_entry(ADDR_WINDOW, 32'hFFFE_0000 | 3000, 3000);
    add_entry(ADDR_DUMP_SHIFT, 0, 0);
    add_entry(ADDR_DUMP_SHIFT, 9, 9);
    add_entry(ADDR_DUMP_SHIFT, 10, 9);
    add_entry(ADDR_DUMP_SHIFT, 32'hFFFF_FFFF, 9);
    add_entry(ADDR_MAG_SHIFT, 0, 0);
    add_entry(ADDR_MAG_SHIFT, 38, 38);
    add_entry(ADDR_MAG_SHIFT, 39, 38);
    add_entry(ADDR_MAG_SHIFT, 32'hFFFF_FFFF, 38);
    add_entry(lane_reg(2, DESKEW), 0, 0);
    add_entry(lane_reg(2, DESKEW), 32, 32);
    add_entry(lane_reg(2, DESKEW), 33, 32);
    add_entry(lane_reg(2, DESKEW), 32'hFFFF_FFFF, 32);
    add_entry(lane_reg(6, CODE_LENGTH), 0, 1);
    add_entry(lane_reg(6, CODE_LENGTH), 16383, 16383);
    add_entry(lane_reg(6, CODE_LENGTH), 32'hFFFF_FFFF, 16383);
    add_entry(lane_reg(4, G1_TAPS), 32'hFFFF_FFFF, 32'h3FFF);
    add_entry(lane_reg(4, G2_INIT), 32'hFFFF_C000, 0);
    add_entry(lane_reg(7, CARRIER_B), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    add_entry(ADDR_LANE_ENABLE, 32'hFFFF_A500, 32'h0000_A500);
    add_entry(ADDR_CONTROL, 0, 0);
    run_table(1);

    // errors have no effect
    add_entry(ADDR_ID, 32'h1234_5678, 0);
    add_entry(ADDR_LANE_STATE, 32'hFFFF_FFFF, 0);
    for (int lane = 0; lane < LANES; lane += 3) begin
      add_entry(lane_reg(lane, LANE_STATUS), 32'hFFFF_FFFF, 0);
      add_entry(lane_reg(lane, PROGRESS), 32'hFFFF_FFFF, 0);
      add_entry(lane_reg(lane, EPOCHS_DONE), 32'hFFFF_FFFF, 0);
    end
    unmapped = '{12'h028, 12'h02C, 12'h080, 12'h0FC, 12'h130, 12'h134, 12'h138, 12'h13C, 12'h1F0,
                 12'h2F0, 12'h2FC, 12'h300, 12'h304, 12'h320, 12'h400, 12'h500, 12'h7FC, 12'hFFC};
    foreach (unmapped[k]) begin
      add_entry(unmapped[k], 32'hFFFF_FFFF, 0);
    end
    run_table(2);
    foreach (unmapped[k]) begin
      add_entry(unmapped[k], 0, 0);
    end
    run_table(3);
    add_entry(ADDR_ID, 0, ID_VALUE);
    add_entry(ADDR_LANE_STATE, 0, 32'h0000_00FF);
    add_entry(ADDR_EPOCHS, 0, 256);
    add_entry(ADDR_WINDOW, 0, 3000);
    add_entry(ADDR_DUMP_SHIFT, 0, 9);
    add_entry(ADDR_MAG_SHIFT, 0, 38);
    add_entry(ADDR_LANE_ENABLE, 0, 32'h0000_A500);
    add_entry(ADDR_LANE_FLAGS, 0, 0);
    // a deskew written while the lane is off calibrates it only once its buffer starts
    for (int lane = 0; lane < LANES; lane += 3) begin
      for (int offset = 0; offset <= EPOCHS_DONE; offset += 4) begin
        if (offset == LANE_STATUS) begin
          add_entry(lane_reg(lane, offset), 0, 32'h0001_0080);
        end else if (offset == PROGRESS || offset == EPOCHS_DONE) begin
          add_entry(lane_reg(lane, offset), 0, 0);
        end else if (lane != 2 && lane != 4 && lane != 6 && lane != 7) begin
          add_entry(lane_reg(lane, offset), 0, lane_value(lane, offset));
        end
      end
    end
    run_table(0);

    // a lane enabled over a strobe outside a survey, or after START, and cleared again before the
    // survey's first strobe takes no part and sends no list. Lane 5 is calibrated at its buffer start
    // before that strobe, because an uncalibrated lane would be kept out for that reason alone.
    apb_write(ADDR_LANE_ENABLE, 0);
    apb_write(ADDR_EPOCHS, 1);
    check_register(ADDR_STATUS, 0);
    strobe_period = 200;
    apb_write(ADDR_LANE_ENABLE, 32'h0000_0020);
    wait_cycles(200);
    check_calibrated(8'h20, 8'h20);
    start_strobes(edge_now() + 20);
    wait_strobe(strobe);
    strobe_on = 0;
    apb_write(ADDR_LANE_ENABLE, 0);

    // start while busy errors and leaves the survey alone
    apb_write(ADDR_CONTROL, 1);
    survey_number++;
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h01});
    apb_write_error(ADDR_CONTROL, 1);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h01});
    apb_write(ADDR_LANE_ENABLE, 32'h0000_0040);
    wait_cycles(100);
    apb_write(ADDR_LANE_ENABLE, 0);
    start_strobes(edge_now() + 100);
    wait_strobe(strobe);
    wait_strobe(strobe);
    strobe_on = 0;
    wait_cycles(200);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h00});
    check_quiet();
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, {16'h0, survey_number, 8'h00});
    apb_write(ADDR_LANE_FLAGS, 32'hFFFF_FFFF);
    check_register(ADDR_LANE_FLAGS, 0);

    // enable bits; a lane that is switched off stops at the next strobe at the latest
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_mode[lane] = MODE_NOISE;
    end
    apb_write(ADDR_LANE_ENABLE, 32'h0000_5AA5);
    check_register(ADDR_LANE_ENABLE, 32'h0000_5AA5);
    wait_cycles(300);
    apb_read(ADDR_LANE_STATE, value);
    check_value("idle lanes with lanes 0, 2, 5 and 7 on", value[7:0], 8'h5A);
    apb_write(ADDR_LANE_ENABLE, 0);
    check_register(ADDR_LANE_ENABLE, 0);
    start_strobes(edge_now() + 100);
    wait_strobe(strobe);
    strobe_on = 0;
    wait_cycles(300);
    check_register(ADDR_LANE_STATE, 32'h0000_00FF);
    check_register(ADDR_LANE_FLAGS, 0);
    wait_cycles(500);
  endtask

  task automatic test_deskew();
    int deskew [LANES];
    bit added;
    longint first;
    logic [63:0] reference;
    logic [63:0] word;
    deskew = '{0, 32, 16, 1, 31, 8, 24, 3};
    clear_plan();
    add_case("deskew", 0, added);
    if (!added) begin
      fail("the deskew case does not fit an empty plan");
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int rank = 0; rank < rank_count; rank++) begin
        reference = plan_list[0][rank];
        word = plan_list[lane][rank];
        word[63:61] = reference[63:61];
        if (!plan_lane[lane] || word !== reference) begin
          fail($sformatf("deskew case: lane %0d list differs from lane 0", lane));
        end
      end
    end
    apply_plan();
    for (int lane = 0; lane < lane_count; lane++) begin
      set_deskew(lane, deskew[lane]);
    end
    apb_write(ADDR_LANE_ENABLE, 32'h0000_00FF);
    start_strobes(edge_now() + 2900);
    calibrate_lanes(8'hFF);
    next_survey_edge(first);
    align_lanes(first);
    start_survey(first);
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_plan_lane(lane, plan_epochs);
    end
    check_results(first + (plan_epochs + 1) * strobe_period, -1);
  endtask

  // cases with equal survey settings share a survey on consecutive lanes
  task automatic test_cases();
    string names [$];
    int starts [$];
    int deskew [LANES];
    int survey;
    int next;
    int free;
    bit added;
    logic [7:0] lanes;
    logic [7:0] enabled;
    longint first;
    logic [31:0] value;
    names = '{"saturation", "late_saturation", "doppler_centre", "doppler_minus8k", "ties", "weak_bin0"};

    // the last two surveys start at lane 2, so that in the one-lane survey the merger waits on
    // the ranking of lane 2 alone
    starts = '{0, 0, 2, 2};
    deskew = '{32, 0, 6, 19, 2, 25, 13, 30};
    enabled = '0;
    survey = 0;
    next = 0;
    while (next < names.size()) begin
      clear_plan();
      free = (survey < starts.size()) ? starts[survey] : 0;
      survey++;
      while (next < names.size()) begin
        add_case(names[next], free, added);
        if (!added) begin
          break;
        end
        next++;
        for (int lane = 0; lane < lane_count; lane++) begin
          if (plan_lane[lane]) begin
            free = lane + 1;
          end
        end
      end
      if (!plan_set) begin
        fail($sformatf("case %s does not fit a survey", names[next]));
        return;
      end
      lanes = '0;
      for (int lane = 0; lane < lane_count; lane++) begin
        lanes[lane] = plan_lane[lane];
        if (!plan_lane[lane]) begin
          lane_mode[lane] = MODE_ZERO;
        end
      end

      // lanes that later surveys do not use are switched off, new ones are calibrated
      apply_plan();
      if ((lanes & ~enabled) != 0) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          if (lanes[lane] && !enabled[lane]) begin
            set_deskew(lane, deskew[lane]);
          end
        end
        apb_write(ADDR_LANE_ENABLE, {24'h0, lanes | enabled});
        if (!strobe_on) begin
          start_strobes(edge_now() + 2700);
        end
        calibrate_lanes(lanes & ~enabled);
      end else if (lanes != enabled) begin
        apb_write(ADDR_LANE_ENABLE, {24'h0, lanes});
      end
      enabled = lanes;

      next_survey_edge(first);
      align_lanes(first);
      apb_write(ADDR_LANE_FLAGS, 32'h00FF_FFFF);
      start_survey(first);
      for (int lane = 0; lane < lane_count; lane++) begin
        if (lanes[lane]) begin
          expect_plan_lane(lane, plan_epochs);
        end
      end
      check_results(first + (plan_epochs + 1) * strobe_period, -1);
      apb_read(ADDR_LANE_FLAGS, value);
      for (int lane = 0; lane < lane_count; lane++) begin
        if (plan_lane[lane] && plan_saturates(lane) && !value[16 + lane]) begin
          fail($sformatf("lane %0d list saturates but its LANE_FLAGS saturation bit is clear", lane));
        end
      end
      check_value("LANE_FLAGS error and gap", value[15:0], 16'h0000);
      wait_not_busy(edge_now() + 5000);
    end
  endtask

  task automatic wait_scan_cycles(input int count);
    repeat (count) @(posedge scan_clk);
  endtask

  // in test mode every register takes scan_clk and every synchronized reset follows its pin, and
  // the functional clock pins are stopped here, so the design runs on scan_clk alone
  task automatic test_test_mode();
    logic [31:0] value;
    real edge_time;
    apb_write(ADDR_EPOCHS, 77);
    check_register(ADDR_EPOCHS, 77);

    // switch while core_clk and apb_pclk are both low
    @(negedge apb_pclk);
    #(0.3 * period_ns);
    test_clocks = 1;
    test_mode = 1'b1;
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_EPOCHS, 77);
    apb_write(ADDR_EPOCHS, 78);
    check_register(ADDR_EPOCHS, 78);
    check_register(ADDR_LANE_STATE, 32'h0000_00FF);

    // reset pulses that no scan_clk edge sees reach no register
    wait_scan_cycles(3);
    edge_time = $realtime;
    #(1.7 * period_ns) core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(2.2 * period_ns) core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    if (scan_clk !== 1'b1 || $realtime - edge_time > 5.0 * period_ns) begin
      fail("bench reset pulses crossed a scan_clk edge");
    end
    check_register(ADDR_EPOCHS, 78);

    // a core reset over scan_clk edges clears the registers, and accesses error until it has ended
    core_rst_n = 1'b0;
    wait_scan_cycles(2);
    apb_read_error(ADDR_EPOCHS);
    apb_write_error(ADDR_EPOCHS, 79);
    core_rst_n = 1'b1;
    wait_apb_ready();
    check_register(ADDR_EPOCHS, 1);

    // with lane 0 rclk stopped, its write side runs on scan_clk four times as fast as the read side
    // takes words, so the buffer overflows and flags an error
    apb_write(ADDR_LANE_ENABLE, 32'h0000_0001);
    wait_scan_cycles(100);
    apb_read(ADDR_LANE_FLAGS, value);
    check_value("LANE_FLAGS with the write side on scan_clk", value[15:0], 16'h0001);
    apb_write(ADDR_LANE_ENABLE, 0);
    wait_scan_cycles(100);
    check_register(ADDR_LANE_STATE, 32'h0000_00FF);
    apb_write(ADDR_LANE_FLAGS, 32'h0000_0001);
    check_register(ADDR_LANE_FLAGS, 0);
  endtask

  // each run is its own process, which keeps the generated coroutines small

  bit test_go = 0;
  bit test_done = 0;

  initial begin : workload_run
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : idle_run
    wait (test_go);
    if (test_name == "idle") begin
      test_idle();
      test_done = 1;
    end
  end

  initial begin : resets_run
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin : lanes_run
    wait (test_go);
    if (test_name == "lanes") begin
      test_lanes();
      test_done = 1;
    end
  end

  initial begin : registers_run
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin : deskew_run
    wait (test_go);
    if (test_name == "deskew") begin
      test_deskew();
      test_done = 1;
    end
  end

  initial begin : cases_run
    wait (test_go);
    if (test_name == "cases") begin
      test_cases();
      test_done = 1;
    end
  end

  initial begin : restarts_run
    wait (test_go);
    if (test_name == "restarts") begin
      test_restarts();
      test_done = 1;
    end
  end

  initial begin : backend_run
    wait (test_go);
    if (test_name == "backend") begin
      test_backend();
      test_done = 1;
    end
  end

  initial begin : dropped_lists_run
    wait (test_go);
    if (test_name == "dropped_lists") begin
      test_dropped_lists();
      test_done = 1;
    end
  end

  initial begin : uncalibrated_epochs_run
    wait (test_go);
    if (test_name == "uncalibrated_epochs") begin
      test_uncalibrated_epochs();
      test_done = 1;
    end
  end

  initial begin : test_mode_run
    wait (test_go);
    if (test_name == "test_mode") begin
      test_test_mode();
      test_done = 1;
    end
  end

  initial begin : main
    real limit;
    lane_count = LANES;
    rank_count = 4;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_mode[lane] = MODE_NOISE;
      lane_origin[lane] = 0;
      lane_length[lane] = 4;
      rclk_count[lane] = 0;
      gap_word[lane] = -1;
      wander_cycles[lane] = 0;
      wander_step[lane] = 0.0;
      lane_deskew[lane] = 0;
    end
    clocks_run = 1;
    $display("test %s, core period %0.3f ns", test_name, period_ns);
    if (!(test_name inside {"workload", "idle", "resets", "lanes", "registers", "deskew", "cases", "restarts", "backend",
                            "dropped_lists", "uncalibrated_epochs", "test_mode"})) begin
      fail({"unknown test ", test_name});
    end

    fork
      begin
        limit = (test_name == "cases") ? 1.5e6 : 500.0e3;
        #(limit * period_ns);
        fail("watchdog: the run did not finish");
      end
    join_none

    initial_reset();
    wait_cycles(100);
    test_go = 1;
    wait (test_done);
    check_quiet();
    finish_run();
  end

endmodule
