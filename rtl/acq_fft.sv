module acq_fft
  import acq_pkg::CODE_PHASES;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  output logic               busy,
  output logic               read_request,
  output logic [7:0]         read_address,
  input  logic               read_grant,
  input  logic [127:0]       read_data,
  output logic               out_valid,
  output logic signed [19:0] out_re,
  output logic signed [19:0] out_im
);

  localparam int PAIRS = CODE_PHASES / 2;
  localparam int PAIR_WIDTH = $clog2(PAIRS);
  localparam int ITEMS = 32 * CODE_PHASES;
  localparam int TIME_WIDTH = $clog2(ITEMS + 64);

  // stream time at which each stage input holds item 0
  localparam int STAGE1_OFFSET = 3;
  localparam int OCTANT_OFFSET = 6;
  localparam int STAGE2_OFFSET = 8;
  localparam int STAGE3_OFFSET = 13;
  localparam int OUTPUT_OFFSET = 22;

  logic                  reading;
  logic [2:0]            read_sample;
  logic [1:0]            read_transform;
  logic [PAIR_WIDTH-1:0] read_pair;
  logic [2:0]            read_slot;
  logic                  read_last;
  logic                  in_flight;
  logic [1:0]            in_flight_transform;

  logic [31:0]           fifo_head;
  logic [31:0]           fifo_next;
  logic [1:0]            fifo_count;
  logic [31:0]           push_data;
  logic                  push;
  logic                  pop;
  logic [1:0]            room_used;

  logic                  waiting;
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
  assign read_address = 8'(read_slot * PAIRS) + 8'(read_pair);
  assign read_last = read_sample == 3'd7 && read_transform == 2'd3 && read_pair == PAIR_WIDTH'(PAIRS - 1);
  assign room_used = fifo_count + 2'(in_flight) - 2'(pop);
  assign read_request = reading && room_used < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (start)
        reading <= 1'b1;
      else if (read_grant && read_last)
        reading <= 1'b0;
      in_flight <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_sample <= 3'd0;
      read_transform <= 2'd0;
      read_pair <= '0;
    end else if (read_grant) begin
      read_sample <= read_sample + 3'd1;
      if (read_sample == 3'd7) begin
        read_transform <= read_transform + 2'd1;
        if (read_transform == 2'd3)
          read_pair <= read_pair + PAIR_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      in_flight_transform <= read_transform;
  end

  // two-entry queue, so that a read held back by a ring write still arrives in time
  assign push = in_flight;
  assign push_data = read_data[32*in_flight_transform +: 32];
  assign pop = streaming && stream_time < TIME_WIDTH'(ITEMS) && stream_time[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_count <= 2'd0;
    else
      fifo_count <= fifo_count + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    if (push && (fifo_count == 2'd0 || (fifo_count == 2'd1 && pop)))
      fifo_head <= push_data;
    else if (pop)
      fifo_head <= fifo_next;
    if (push)
      fifo_next <= push_data;
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // the queue is never read empty nor written full
  queue_not_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || fifo_count != 2'd0);
  queue_not_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || pop || fifo_count != 2'd2);

  // stream timing, from the first item at the queue head to the last output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      streaming <= 1'b0;
    end else begin
      if (start)
        waiting <= 1'b1;
      else if (fifo_count != 2'd0)
        waiting <= 1'b0;
      if (waiting && fifo_count != 2'd0)
        streaming <= 1'b1;
      else if (stream_time == TIME_WIDTH'(OUTPUT_OFFSET + ITEMS - 1))
        streaming <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!streaming)
      stream_time <= '0;
    else
      stream_time <= stream_time + TIME_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (streaming && stream_time == TIME_WIDTH'(OUTPUT_OFFSET - 1))
      out_valid <= 1'b1;
    else if (streaming && stream_time == TIME_WIDTH'(OUTPUT_OFFSET + ITEMS - 1))
      out_valid <= 1'b0;
  end

  assign busy = reading || waiting || streaming;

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
    .x_re(fifo_head[15:0]),
    .x_im(fifo_head[31:16]),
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
