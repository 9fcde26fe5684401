module acq_mixer
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    valid,
  input  logic [SAMPLE_WIDTH-1:0] sample,
  input  logic [TABLE_WIDTH-1:0]  cosine,
  input  logic [TABLE_WIDTH-1:0]  sine,
  output logic [SAMPLE_WIDTH-1:0] mixed_i,
  output logic [SAMPLE_WIDTH-1:0] mixed_q
);

  localparam int NIBBLE = SAMPLE_WIDTH / 2;
  localparam int PRODUCT_WIDTH = NIBBLE + TABLE_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
  localparam logic signed [SUM_WIDTH-1:0] LIMIT = SUM_WIDTH'(127);
  localparam logic [SAMPLE_WIDTH-1:0] HIGH = SAMPLE_WIDTH'(127);
  localparam logic [SAMPLE_WIDTH-1:0] LOW = SAMPLE_WIDTH'(-127);

  // products
  logic signed [NIBBLE-1:0]        in_i;
  logic signed [NIBBLE-1:0]        in_q;
  logic signed [PRODUCT_WIDTH-1:0] i_cos;
  logic signed [PRODUCT_WIDTH-1:0] q_sin;
  logic signed [PRODUCT_WIDTH-1:0] q_cos;
  logic signed [PRODUCT_WIDTH-1:0] i_sin;

  assign in_i = sample[NIBBLE-1:0];
  assign in_q = sample[SAMPLE_WIDTH-1:NIBBLE];

  always_ff @(posedge clk) begin
    i_cos <= PRODUCT_WIDTH'(in_i * $signed(cosine));
    q_sin <= PRODUCT_WIDTH'(in_q * $signed(sine));
    q_cos <= PRODUCT_WIDTH'(in_q * $signed(cosine));
    i_sin <= PRODUCT_WIDTH'(in_i * $signed(sine));
  end

  // rotate by the negative phase and clamp to 127
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic [SAMPLE_WIDTH-1:0]     clamp_i;
  logic [SAMPLE_WIDTH-1:0]     clamp_q;

  assign sum_i = SUM_WIDTH'(i_cos) + SUM_WIDTH'(q_sin);
  assign sum_q = SUM_WIDTH'(q_cos) - SUM_WIDTH'(i_sin);
  assign clamp_i = (sum_i > LIMIT) ? HIGH : (sum_i < -LIMIT) ? LOW : sum_i[SAMPLE_WIDTH-1:0];
  assign clamp_q = (sum_q > LIMIT) ? HIGH : (sum_q < -LIMIT) ? LOW : sum_q[SAMPLE_WIDTH-1:0];

  // zero outside the windows, so idle taps do not toggle
  always_ff @(posedge clk) begin
    mixed_i <= valid ? clamp_i : '0;
    mixed_q <= valid ? clamp_q : '0;
  end

endmodule
