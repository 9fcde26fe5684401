module acq_fft_stage #(
  parameter int DELAY = 2,
  parameter int IN_WIDTH = 18,
  parameter bit ROTATE = 1'b0
) (
  input  logic                       clk,
  input  logic [3:0]                 in_position,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic signed [IN_WIDTH:0]   out_re,
  output logic signed [IN_WIDTH:0]   out_im
);

  localparam int WIDTH = IN_WIDTH + 1;
  localparam int HALF_BIT = $clog2(DELAY);

  // packed, so that synthesis keeps one register per item rather than a memory
  logic [DELAY-1:0][WIDTH-1:0] delay_re;
  logic [DELAY-1:0][WIDTH-1:0] delay_im;
  logic signed [WIDTH-1:0] upper_re;
  logic signed [WIDTH-1:0] upper_im;
  logic signed [WIDTH-1:0] lower_re;
  logic signed [WIDTH-1:0] lower_im;
  logic                    out_position_top;
  logic                    second_half;
  logic                    rotate_now;

  assign second_half = in_position[HALF_BIT];
  assign out_position_top = 1'((in_position - 4'(DELAY)) >> 3);
  assign rotate_now = ROTATE && out_position_top;

  // butterfly against the item stored one span earlier
  assign upper_re = delay_re[DELAY-1] + WIDTH'(in_re);
  assign upper_im = delay_im[DELAY-1] + WIDTH'(in_im);
  assign lower_re = delay_re[DELAY-1] - WIDTH'(in_re);
  assign lower_im = delay_im[DELAY-1] - WIDTH'(in_im);

  always_ff @(posedge clk) begin
    delay_re[0] <= second_half ? lower_re : WIDTH'(in_re);
    delay_im[0] <= second_half ? lower_im : WIDTH'(in_im);
    for (int i = 1; i < DELAY; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // first half sends the stored differences, times -j where the stage asks for it
  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= upper_re;
      out_im <= upper_im;
    end else if (rotate_now) begin
      out_re <= delay_im[DELAY-1];
      out_im <= -delay_re[DELAY-1];
    end else begin
      out_re <= delay_re[DELAY-1];
      out_im <= delay_im[DELAY-1];
    end
  end

endmodule
