module tb_fft;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic               busy;
  logic               read_request;
  logic [7:0]         read_address;
  logic               read_grant;
  logic [127:0]       read_data;
  logic               out_valid;
  logic signed [19:0] out_re;
  logic signed [19:0] out_im;

  logic [127:0] ring [256];
  logic [39:0]  expected [1280];
  int           pattern;
  int           cycle = 0;
  int           count = 0;
  int           errors = 0;
  int           first_read = -1;
  int           last_output = 0;
  logic         blocked;
  logic         blocked_before = 1'b0;

  always #1 clk = ~clk;

  acq_fft dut (.*);

  // a blocked cycle stands for a ring write, and dump writes never come in two cycles running
  always_comb begin
    unique case (pattern)
      0: blocked = 1'b0;
      1: blocked = cycle[0];
      2: blocked = !cycle[0];
      default: blocked = !blocked_before && ($urandom % 100) < 45;
    endcase
  end

  assign read_grant = read_request && !blocked;

  // the read register is garbage unless the cycle before was a read
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    blocked_before <= blocked;
    read_data <= read_grant ? ring[read_address] : {$urandom, $urandom, $urandom, $urandom};
    if (read_grant && first_read < 0)
      first_read <= cycle;
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      if (count >= 1280 || {out_re, out_im} !== expected[count]) begin
        errors <= errors + 1;
        $display("item %0d: got %h %h", count, out_re, out_im);
      end
      count <= count + 1;
      last_output <= cycle;
    end
  end

  initial begin
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 0;
    $readmemh("ring.hex", ring);
    $readmemh("expected.hex", expected);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1400) @(posedge clk);
    if (busy || count != 1280)
      errors++;
    $display("pattern %0d: %0d items, %0d cycles from the first read to the last output", pattern, count,
             last_output - first_read + 1);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
