module tb_result_fifo;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_enable = 1'b0;
  logic        push = 1'b0;
  logic [2:0]  push_lane = '0;
  logic        push_last = 1'b0;
  logic [45:0] push_word = '0;
  logic [7:0]  survey_number = '0;
  logic        empty;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;

  // ready patterns: 0 held high, 1 toggling, 2 random bursts, 3 random bursts with resets
  int          pattern = 0;
  int          seed = 1;
  int          surveys = 150;
  int          errors = 0;
  longint      cycle = 0;

  logic [63:0] expected [$];
  longint      push_cycle [$];
  int          pushed = 0;
  int          transferred = 0;
  int          completed = 0;
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  int          burst = 0;
  int          longest_stream = 0;
  int          stream = 0;

  // producer state
  logic [63:0] survey_words [$];
  logic [2:0]  survey_lanes [$];
  int          survey_position = 0;
  int          survey_wait = 0;
  bit          producing = 1'b0;
  int          gap_percent = 0;
  logic [2:0]  group_flags;

  always #0.5 clk = ~clk;

  acq_result_fifo dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .push(push),
    .push_lane(push_lane),
    .push_last(push_last),
    .push_word(push_word),
    .survey_number(survey_number),
    .empty(empty),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // result word of the specification's layout
  function automatic logic [63:0] result_word(input logic [2:0] lane, input logic [1:0] rank, input logic [45:0] word,
                                               input logic [2:0] flags, input logic [7:0] survey, input bit last);
    return {lane, rank, word[42:32], survey, last, flags[1], flags[0], flags[2], 4'd0, word[31:0]};
  endfunction

  task automatic plan_survey();
    int groups;
    logic [7:0] lane_mask;
    logic [45:0] word;
    survey_words.delete();
    survey_lanes.delete();
    groups = $urandom_range(1, 8);
    if ($urandom_range(0, 3) == 0) begin
      groups = 8;
    end
    lane_mask = 8'd0;
    while ($countones(lane_mask) < groups) begin
      lane_mask[$urandom_range(0, 7)] = 1'b1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_mask[lane]) begin
        for (int rank = 0; rank < 4; rank++) begin
          word = {$urandom(), $urandom()};
          survey_words.push_back(64'(word));
          survey_lanes.push_back(3'(lane));
        end
      end
    end
    survey_position = 0;
    gap_percent = pattern == 0 ? 0 : $urandom_range(0, 2) * 30;
  endtask

  // Inputs change on the falling edge, where the outputs of the cycle are
  // also judged. A word moves at the rising edge that follows when both
  // res_valid and res_ready are high.
  task automatic step();
    int outstanding;
    int shown;
    bit ready;

    outstanding = pushed - transferred;

    // a word can be shown two cycles after its push, and then must be
    shown = 0;
    for (int k = 0; k < push_cycle.size(); k++) begin
      if (push_cycle[k] <= cycle - 2) begin
        shown++;
      end
    end
    if (port_enable && rst_n) begin
      if (res_valid !== (shown > 0)) begin
        fail($sformatf("res_valid is %b with %0d word(s) queued, %0d of them pushed two cycles ago or earlier",
                       res_valid, outstanding, shown));
      end
      if (empty !== (outstanding == 0)) begin
        fail($sformatf("empty is %b with %0d word(s) queued", empty, outstanding));
      end
    end else if (res_valid !== 1'b0) begin
      fail("res_valid is high during reset");
    end
    if (stalled && (res_valid !== 1'b1 || res_data !== stalled_data)) begin
      fail($sformatf("word 0x%016h changed while res_ready was low", stalled_data));
    end

    // ready pattern
    case (pattern)
      0: ready = 1'b1;
      1: ready = cycle[0];
      default: begin
        if (burst == 0) begin
          burst = $urandom_range(1, $urandom_range(0, 3) == 0 ? 60 : 6);
          res_ready = !res_ready;
        end
        burst--;
        ready = res_ready;
      end
    endcase
    res_ready = ready;

    // transfer
    if (res_valid === 1'b1 && ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word 0x%016h", res_data));
      end else begin
        if (res_data !== expected[0]) begin
          fail($sformatf("word %0d is 0x%016h, expected 0x%016h", transferred, res_data, expected[0]));
        end
        void'(expected.pop_front());
        void'(push_cycle.pop_front());
      end
      transferred++;
      stream++;
      longest_stream = stream > longest_stream ? stream : longest_stream;
    end else begin
      stream = 0;
    end
    stalled = res_valid === 1'b1 && !ready;
    stalled_data = res_data;

    // producer, which starts a survey only into an empty FIFO as the merger does
    push = 1'b0;
    push_last = 1'b0;
    if (rst_n && !producing && completed < surveys && empty === 1'b1) begin
      if (survey_wait == 0) begin
        plan_survey();
        producing = 1'b1;
        survey_number = survey_number + 8'd1;
      end else begin
        survey_wait--;
      end
    end
    if (producing && $urandom_range(0, 99) >= gap_percent) begin
      push = 1'b1;
      push_lane = survey_lanes[survey_position];
      push_word = survey_words[survey_position][45:0];
      if (survey_position % 4 == 0) begin
        group_flags = push_word[45:43];
      end
      push_last = survey_position == survey_words.size() - 1;
      expected.push_back(result_word(push_lane, 2'(survey_position % 4), push_word, group_flags, survey_number,
                                     push_last));
      push_cycle.push_back(cycle);
      pushed++;
      survey_position++;
      if (push_last) begin
        producing = 1'b0;
        completed++;
        survey_wait = $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 40);
      end
    end
  endtask

  // core reset in mid-traffic, as the top applies it: the port drops first,
  // the stage's reset follows a cycle later and ends a cycle later
  task automatic core_reset(input int length);
    port_enable = 1'b0;
    push = 1'b0;
    push_last = 1'b0;
    res_ready = $urandom_range(0, 1);
    @(negedge clk);
    cycle++;
    if (res_valid !== 1'b0) begin
      fail("res_valid is high while the port is disabled");
    end
    rst_n = 1'b0;
    repeat (length) begin
      @(negedge clk);
      cycle++;
      if (res_valid !== 1'b0) begin
        fail("res_valid is high during reset");
      end
    end
    port_enable = 1'b1;
    @(negedge clk);
    cycle++;
    rst_n = 1'b1;
    expected.delete();
    push_cycle.delete();
    pushed = 0;
    transferred = 0;
    producing = 1'b0;
    survey_wait = 0;
    stalled = 1'b0;
  endtask

  initial begin
    longint limit;
    void'($value$plusargs("pattern=%d", pattern));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("surveys=%d", surveys));
    void'($urandom(seed));
    limit = 200 * longint'(surveys) + 2000;

    repeat (4) @(negedge clk);
    port_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    while ((completed < surveys || expected.size() != 0 || producing) && cycle < limit) begin
      @(negedge clk);
      cycle++;
      if (pattern == 3 && rst_n && $urandom_range(0, 1999) == 0) begin
        core_reset($urandom_range(1, 4));
      end else begin
        step();
      end
    end

    // nothing more may come
    res_ready = 1'b1;
    repeat (8) begin
      @(negedge clk);
      cycle++;
      if (res_valid !== 1'b0) begin
        fail($sformatf("unexpected word 0x%016h after the last survey", res_data));
      end
    end

    if (cycle >= limit) begin
      fail($sformatf("%0d of %0d surveys done and %0d word(s) left at the watchdog", completed, surveys,
                     expected.size()));
    end
    if (pattern == 0 && longest_stream < 32) begin
      fail($sformatf("longest unbroken stream with res_ready high is %0d words, expected 32", longest_stream));
    end
    $display("pattern %0d seed %0d: %0d surveys, %0d cycles, longest stream %0d words, %0d error(s)", pattern, seed,
             completed, cycle, longest_stream, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
