module acq_accumulator
  import acq_pkg::CODE_PHASES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         write_mode,
  input  logic         in_early,
  input  logic         in_ahead,
  input  logic [31:0]  in_power,
  input  logic [31:0]  bin_data,
  output logic         command_valid,
  output logic         command_write,
  output logic [7:0]   command_address,
  output logic [31:0]  bin_out,
  output logic         busy,
  output logic         done
);

  localparam int WORDS = 4 * CODE_PHASES;
  localparam logic [7:0] TOTAL_ADDRESS = 8'd254;

  logic [2:0]  read_bin;
  logic [7:0]  read_word;
  logic        read_now;

  logic [2:0]  add_bin;
  logic [7:0]  add_word;
  logic        adding;
  logic        add_last_bin;
  logic [7:0]  add_address;
  logic [31:0] base;
  logic [32:0] sum;
  logic [31:0] updated;

  logic        last_write;
  logic        total_add;
  logic [31:0] total_low;
  logic        total_carry;
  logic [10:0] total_high;
  logic        last_write_seen;
  logic        total_ready;
  logic        sending;
  logic        total_write;

  // reads run ahead of the bins by the column round trip, so that bin 0 of a
  // word is back from the column in the cycle in which its power arrives;
  // the stream brings each transform's upper half first, so word 2t + 1 comes before 2t
  assign read_now = in_early && read_bin == 3'd0 && !write_mode;

  always_ff @(posedge clk) begin
    if (start) begin
      read_bin <= 3'd0;
      read_word <= 8'd0;
    end else if (in_early) begin
      read_bin <= read_bin + 3'd1;
      if (read_bin == 3'd7)
        read_word <= read_word + 8'd1;
    end
  end

  // bin counting, one cycle ahead of the power
  always_ff @(posedge clk) begin
    if (!rst_n)
      adding <= 1'b0;
    else
      adding <= in_ahead;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      add_bin <= 3'd0;
      add_word <= 8'd0;
    end else if (adding) begin
      add_bin <= add_bin + 3'd1;
      if (add_bin == 3'd7)
        add_word <= add_word + 8'd1;
    end
  end

  assign add_last_bin = adding && add_bin == 3'd7;
  assign add_address = add_word ^ 8'd1;

  // saturating add, or the power alone in the survey's first epoch
  assign base = write_mode ? 32'd0 : bin_data;
  assign sum = 33'(base) + 33'(in_power);
  assign updated = sum[32] ? 32'hffff_ffff : sum[31:0];

  // after the pass, the total of the lane's bins follows its last word as
  // two more bins and is written to word 254
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_seen <= 1'b0;
      total_ready <= 1'b0;
      sending <= 1'b0;
    end else begin
      last_write_seen <= last_write;
      total_ready <= last_write_seen;
      sending <= total_ready;
    end
  end

  assign total_write = sending;

  always_ff @(posedge clk) begin
    if (adding)
      bin_out <= updated;
    else if (total_ready)
      bin_out <= total_low;
    else if (sending)
      bin_out <= {21'd0, total_high};
  end

  // a word's write leaves with its eighth bin, and the column has shifted
  // all eight in when the write reaches it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_valid <= read_now || add_last_bin || total_write;
      command_write <= add_last_bin || total_write;
    end
  end

  always_ff @(posedge clk) begin
    if (total_write)
      command_address <= TOTAL_ADDRESS;
    else if (add_last_bin)
      command_address <= add_address;
    else if (read_now)
      command_address <= read_word ^ 8'd1;
  end

  // sum of the written bins, which after the last epoch of a survey is the lane's total T
  // Each bin is added from bin_out a cycle after its saturating add, and the
  // low word's carry reaches the upper bits a cycle later still: the two adds
  // in one cycle missed the 1 ns period by 470 ps after global placement.
  always_ff @(posedge clk) begin
    if (!rst_n)
      total_add <= 1'b0;
    else
      total_add <= adding;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      total_low <= 32'd0;
      total_carry <= 1'b0;
      total_high <= 11'd0;
    end else begin
      if (total_add)
        {total_carry, total_low} <= 33'(total_low) + 33'(bin_out);
      else
        total_carry <= 1'b0;
      total_high <= total_high + 11'(total_carry);
    end
  end

  assign last_write = add_last_bin && add_address == 8'(WORDS - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= total_write;
      if (start)
        busy <= 1'b1;
      else if (total_write)
        busy <= 1'b0;
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // a write never meets a read on the command bus
  write_apart_from_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(add_last_bin && read_now));

endmodule
