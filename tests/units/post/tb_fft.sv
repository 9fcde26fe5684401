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
  int           valid_first = -1;

  logic         column_read;
  logic [7:0]   column_address;
  logic [1:0]   column_part;
  logic         sram_done;
  logic [1:0]   sram_part;
  logic [127:0] sram_data;
  logic [31:0]  column_data;

  always #1 clk = ~clk;

  acq_fft #(
    .SLOTS(SLOTS),
    .READ_LATENCY(4),
    .LEAD(3)
  ) dut (.*);

  // column entry register, SRAM, column output register and back-end input register;
  // the SRAM output is garbage unless the cycle before was a read
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    column_read <= read_valid;
    column_address <= read_address;
    column_part <= read_part;
    sram_done <= column_read;
    sram_part <= column_part;
    sram_data <= column_read ? ring[column_address] : {$urandom, $urandom, $urandom, $urandom};
    if (sram_done)
      column_data <= sram_data[32*sram_part +: 32];
    read_data <= column_data;
    if (read_valid) begin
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
    if (busy || count != 1280 || early_count != 1280 || valid_first - early_first != 3)
      errors++;
    $display("base %0d: %0d items, %0d cycles from the first read to the last output", slot_base, count,
             last_output - first_read + 1);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
