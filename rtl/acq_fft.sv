module acq_fft
  import acq_pkg::CODE_PHASES;
#(
  parameter int SLOTS = 12,
  parameter int READ_LATENCY = 4,
  parameter int LEAD = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [3:0]         base,
  output logic               busy,
  output logic               read_valid,
  output logic [7:0]         read_address,
  output logic [1:0]         read_part,
  input  logic [31:0]        read_data,
  output logic               out_early,
  output logic               out_valid,
  output logic signed [19:0] out_re,
  output logic signed [19:0] out_im
);

  localparam int PAIRS = CODE_PHASES / 2;
  localparam int PAIR_WIDTH = $clog2(PAIRS);
  localparam int ITEMS = 32 * CODE_PHASES;
  localparam int TIME_WIDTH = $clog2(ITEMS + 64);

  // a read leaves its register one cycle after it is issued, and the
  // stream takes sample k in stream cycles 2k and 2k + 1
  localparam int STREAM_DELAY = READ_LATENCY + 1;

  // stream time at which each stage input holds item 0
  localparam int STAGE1_OFFSET = 3;
  localparam int OCTANT_OFFSET = 6;
  localparam int STAGE2_OFFSET = 8;
  localparam int STAGE3_OFFSET = 13;
  localparam int OUTPUT_OFFSET = 22;

  logic                  active;
  logic                  reading;
  logic                  issue;
  logic [2:0]            read_delay;
  logic [2:0]            read_sample;
  logic [1:0]            read_transform;
  logic [PAIR_WIDTH-1:0] read_pair;
  logic [2:0]            read_slot;
  logic [4:0]            slot_sum;
  logic [3:0]            ring_slot;
  logic                  read_last;
  logic                  read_turn;

  logic                  streaming;
  logic [TIME_WIDTH-1:0] stream_time;
  logic [3:0]            position;
  logic [3:0]            next_position;
  logic [2:0]            next_twiddle_index;
  logic [3:0]            stage1_position;
  logic [2:0]            octant_position;
  logic [1:0]            octant;
  logic [3:0]            stage2_position;
  logic [3:0]            stage3_position;

  logic signed [16:0]    stage0_re;
  logic signed [16:0]    stage0_im;
  logic signed [17:0]    stage1_re;
  logic signed [17:0]    stage1_im;
  logic signed [17:0]    octant_re;
  logic signed [17:0]    octant_im;
  logic signed [18:0]    stage2_re;
  logic signed [18:0]    stage2_im;

  // ring reads, bit-reversed slot order so that the transform comes out in natural order
  assign read_slot = {read_sample[0], read_sample[1], read_sample[2]};
  assign slot_sum = 5'(base) + 5'(read_slot);
  assign ring_slot = slot_sum >= 5'(SLOTS) ? 4'(slot_sum - 5'(SLOTS)) : 4'(slot_sum);
  assign read_last = read_sample == 3'd7 && read_transform == 2'd3 && read_pair == PAIR_WIDTH'(PAIRS - 1);

  // one read every second cycle, so that a dump write always finds the ring port free in between
  assign issue = reading && read_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      read_turn <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (start)
        active <= 1'b1;
      else if (streaming && stream_time == TIME_WIDTH'(OUTPUT_OFFSET + ITEMS - 1))
        active <= 1'b0;
      if (start)
        reading <= 1'b1;
      else if (issue && read_last)
        reading <= 1'b0;
      read_turn <= start || (reading && !read_turn);
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_sample <= 3'd0;
      read_transform <= 2'd0;
      read_pair <= '0;
    end else if (issue) begin
      read_sample <= read_sample + 3'd1;
      if (read_sample == 3'd7) begin
        read_transform <= read_transform + 2'd1;
        if (read_transform == 2'd3)
          read_pair <= read_pair + PAIR_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= 8'(ring_slot * PAIRS) + 8'(read_pair);
      read_part <= read_transform;
    end
  end

  // stream timing, from the first sample at the input register to the last output
  always_ff @(posedge clk) begin
    if (start)
      read_delay <= 3'd0;
    else if (read_delay != 3'(STREAM_DELAY))
      read_delay <= read_delay + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      streaming <= 1'b0;
    else if (active && !streaming && read_delay == 3'(STREAM_DELAY - 1))
      streaming <= 1'b1;
    else if (stream_time == TIME_WIDTH'(OUTPUT_OFFSET + ITEMS - 1))
      streaming <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!streaming)
      stream_time <= '0;
    else
      stream_time <= stream_time + TIME_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_early <= 1'b0;
    end else begin
      if (streaming && stream_time == TIME_WIDTH'(OUTPUT_OFFSET - 1))
        out_valid <= 1'b1;
      else if (streaming && stream_time == TIME_WIDTH'(OUTPUT_OFFSET + ITEMS - 1))
        out_valid <= 1'b0;
      if (streaming && stream_time == TIME_WIDTH'(OUTPUT_OFFSET - LEAD - 1))
        out_early <= 1'b1;
      else if (streaming && stream_time == TIME_WIDTH'(OUTPUT_OFFSET - LEAD + ITEMS - 1))
        out_early <= 1'b0;
    end
  end

  assign busy = active;

  // positions of the items at each stage input
  assign position = stream_time[3:0];
  assign next_position = streaming ? position + 4'd1 : 4'd0;
  assign next_twiddle_index = {next_position[1], next_position[2], next_position[3]};
  assign stage1_position = position - 4'(STAGE1_OFFSET);
  assign octant_position = 3'((position - 4'(OCTANT_OFFSET)) >> 1);
  assign octant = octant_position[0] ? {octant_position[1], octant_position[2]} : 2'd0;
  assign stage2_position = position - 4'(STAGE2_OFFSET);
  assign stage3_position = position - 4'(STAGE3_OFFSET);

  // stage 0 against the zero padding: x, then x times W^n
  acq_fft_twiddle u_twiddle (
    .clk(clk),
    .next_second_cycle(next_position[0]),
    .next_index(next_twiddle_index),
    .x_re(read_data[15:0]),
    .x_im(read_data[31:16]),
    .item_re(stage0_re),
    .item_im(stage0_im)
  );

  acq_fft_stage #(
    .DELAY(2),
    .IN_WIDTH(17),
    .ROTATE(1'b0)
  ) u_stage1 (
    .clk(clk),
    .in_position(stage1_position),
    .in_re(stage0_re),
    .in_im(stage0_im),
    .out_re(stage1_re),
    .out_im(stage1_im)
  );

  acq_fft_octant_twiddle u_octant (
    .clk(clk),
    .octant(octant),
    .in_re(stage1_re),
    .in_im(stage1_im),
    .out_re(octant_re),
    .out_im(octant_im)
  );

  acq_fft_stage #(
    .DELAY(4),
    .IN_WIDTH(18),
    .ROTATE(1'b1)
  ) u_stage2 (
    .clk(clk),
    .in_position(stage2_position),
    .in_re(octant_re),
    .in_im(octant_im),
    .out_re(stage2_re),
    .out_im(stage2_im)
  );

  acq_fft_stage #(
    .DELAY(8),
    .IN_WIDTH(19),
    .ROTATE(1'b0)
  ) u_stage3 (
    .clk(clk),
    .in_position(stage3_position),
    .in_re(stage2_re),
    .in_im(stage2_im),
    .out_re(out_re),
    .out_im(out_im)
  );

endmodule
