module acq_accumulator
  import acq_pkg::CODE_PHASES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         write_mode,
  input  logic         in_ahead,
  input  logic [31:0]  in_power,
  input  logic         scan_start,
  input  logic         scan_step,
  output logic         scan_valid,
  output logic [31:0]  scan_power,
  output logic [5:0]   scan_phase,
  output logic [4:0]   scan_bin,
  output logic         sram_enable,
  output logic         sram_write_enable,
  output logic [7:0]   sram_address,
  output logic [255:0] sram_write_data,
  input  logic [255:0] sram_read_data,
  output logic         busy,
  output logic         epoch_done,
  output logic [31:0]  progress
);

  localparam int WORDS = 4 * CODE_PHASES;

  logic         scanning;
  logic         trigger;
  logic [2:0]   lane;
  logic [7:0]   word;
  logic         read_now;
  logic [7:0]   read_address;

  logic         advance;
  logic         advance_load;
  logic         advance_last_lane;
  logic [7:0]   advance_word;
  logic [5:0]   advance_phase;
  logic [4:0]   advance_bin;

  logic [255:0] word_data;
  logic [255:0] source;
  logic [31:0]  head;
  logic [31:0]  base;
  logic [32:0]  total;
  logic [31:0]  updated;

  logic         write_pending;
  logic [7:0]   write_word;

  // a bin is announced a cycle ahead, so that its word is read in time; scan steps likewise
  assign trigger = scanning ? scan_step : in_ahead;

  // the stream brings each transform's upper half first, so word 2t + 1 comes before 2t;
  // the scan takes word_data 16 to 31 of a code phase before word_data 0 to 15
  assign read_address = scanning ? (word ^ 8'd2) : (word ^ 8'd1);
  assign read_now = trigger && lane == 3'd0 && (scanning || !write_mode);

  always_ff @(posedge clk) begin
    if (!rst_n)
      scanning <= 1'b0;
    else if (scan_start)
      scanning <= 1'b1;
    else if (start)
      scanning <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start || scan_start) begin
      lane <= 3'd0;
      word <= 8'd0;
    end else if (trigger) begin
      lane <= lane + 3'd1;
      if (lane == 3'd7)
        word <= word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= trigger;
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      advance_load <= read_now;
      advance_last_lane <= lane == 3'd7;
      advance_word <= read_address;
      advance_phase <= word[7:2];
      advance_bin <= {~word[1], word[0], lane};
    end
  end

  // the word turns one bin a cycle, so after eight advances every bin is back in place
  assign source = advance_load ? sram_read_data : word_data;
  assign head = source[31:0];
  assign base = write_mode ? 32'd0 : head;
  assign total = 33'(base) + 33'(in_power);
  assign updated = total[32] ? 32'hffff_ffff : total[31:0];

  always_ff @(posedge clk) begin
    if (advance)
      word_data <= {scanning ? head : updated, source[255:32]};
  end

  always_ff @(posedge clk) begin
    if (advance && scanning)
      scan_power <= head;
    if (advance) begin
      scan_phase <= advance_phase;
      scan_bin <= advance_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_valid <= 1'b0;
    else
      scan_valid <= advance && scanning;
  end

  // write back in the cycle after the eighth bin
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= advance && advance_last_lane && !scanning;
  end

  always_ff @(posedge clk) begin
    if (advance && advance_last_lane)
      write_word <= advance_word;
  end

  assign sram_enable = write_pending || read_now;
  assign sram_write_enable = write_pending;
  assign sram_address = write_pending ? write_word : read_address;
  assign sram_write_data = word_data;

  // epoch progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      epoch_done <= 1'b0;
      progress <= 32'd0;
    end else begin
      epoch_done <= write_pending && write_word == 8'(WORDS - 2);
      if (start)
        busy <= 1'b1;
      else if (write_pending && write_word == 8'(WORDS - 2))
        busy <= 1'b0;
      if (write_pending)
        progress <= progress + 32'd8;
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // a write back never meets a read
  write_apart_from_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_pending && read_now));

endmodule
