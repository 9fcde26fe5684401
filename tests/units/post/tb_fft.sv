module tb_fft;

  localparam int PAIRS = 20;
  localparam int SLOTS = 12;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic [3:0]         base;
  logic               busy;
  logic               read_valid;
  logic [7:0]         read_address;
  logic [1:0]         read_part;
  logic [31:0]        read_data;
  logic               out_early;
  logic               out_valid;
  logic signed [19:0] out_re;
  logic signed [19:0] out_im;

  logic [127:0] ring [256];
  logic [127:0] slots [256];
  logic [39:0]  expected [1280];
  int           cycle = 0;
  int           count = 0;
  int           errors = 0;
  int           first_read = -1;
  int           last_output = 0;
  int           last_read = -2;
  int           early_count = 0;
  int           early_first = -1;
  int           pattern;
  int           reads = 0;
  int           valid_first = -1;

  logic         column_read;
  logic [7:0]   column_address;
  logic [1:0]   column_part;
  logic         write;
  logic         write_before = 1'b0;
  logic         read_now;
  logic         deferred = 1'b0;
  logic         read_done = 1'b0;
  logic         read_seen = 1'b0;
  logic         data_due = 1'b0;
  logic [1:0]   part_done;
  logic [127:0] sram_data;
  logic [31:0]  sample;
  logic [31:0]  column_data;

  always #1 clk = ~clk;

  acq_fft #(
    .SLOTS(SLOTS),
    .READ_LATENCY(5),
    .LEAD(3)
  ) dut (.*);

  // a dump write stands in every second cycle at most, on one parity or
  // another, or at random
  always_comb begin
    unique case (pattern)
      0: write = 1'b0;
      1: write = cycle[0];
      2: write = !cycle[0];
      default: write = !write_before && ($urandom % 100) < 45;
    endcase
  end

  // the column's ring port: entry register, SRAM, a read that waits for a
  // write, the part taken after the read and sent two cycles after the request
  assign read_now = (column_read && !write) || deferred;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    write_before <= write;
    column_read <= read_valid;
    column_address <= read_address;
    column_part <= read_part;
    deferred <= column_read && write;
    read_done <= read_now;
    read_seen <= column_read;
    data_due <= read_seen;
    part_done <= column_part;
    if (read_now)
      sram_data <= ring[column_address];
    else if (write)
      sram_data <= {$urandom, $urandom, $urandom, $urandom};
    if (read_done)
      sample <= sram_data[32*part_done +: 32];
    if (data_due)
      column_data <= read_done ? sram_data[32*part_done +: 32] : sample;
    read_data <= column_data;
    if (read_valid) begin
      reads <= reads + 1;
      if (first_read < 0)
        first_read <= cycle;
      if (cycle - last_read < 2) begin
        errors <= errors + 1;
        $display("reads in cycles %0d and %0d", last_read, cycle);
      end
      last_read <= cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (out_early) begin
      early_count <= early_count + 1;
      if (early_first < 0)
        early_first <= cycle;
    end
    if (out_valid) begin
      if (valid_first < 0)
        valid_first <= cycle;
      if (count >= 1280 || {out_re, out_im} !== expected[count]) begin
        errors <= errors + 1;
        $display("item %0d: got %h %h", count, out_re, out_im);
      end
      count <= count + 1;
      last_output <= cycle;
    end
  end

  initial begin
    int slot_base;
    if (!$value$plusargs("base=%d", slot_base))
      slot_base = 0;
    if (!$value$plusargs("pattern=%d", pattern))
      pattern = 0;
    base = 4'(slot_base);
    $readmemh("ring.hex", slots);
    for (int slot = 0; slot < 8; slot++)
      for (int pair = 0; pair < PAIRS; pair++)
        ring[((slot_base + slot) % SLOTS) * PAIRS + pair] = slots[slot * PAIRS + pair];
    $readmemh("expected.hex", expected);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1400) @(posedge clk);
    // one read for each sample of each transform, and none after the pass
    if (busy || count != 1280 || early_count != 1280 || valid_first - early_first != 3 || reads != 640)
      errors++;
    $display("base %0d pattern %0d: %0d items, %0d cycles from the first read to the last output", slot_base, pattern, count,
             last_output - first_read + 1);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
