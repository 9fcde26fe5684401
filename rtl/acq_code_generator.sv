module acq_code_generator
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  start,
  input  logic [NCO_WIDTH-1:0]  code_frequency,
  input  logic [LFSR_WIDTH-1:0] g1_taps,
  input  logic [LFSR_WIDTH-1:0] g2_taps,
  input  logic [LFSR_WIDTH-1:0] g1_init,
  input  logic [LFSR_WIDTH-1:0] g2_init,
  input  logic [LFSR_WIDTH-1:0] code_last,
  output logic                  code_clear,
  output logic                  code_advance,
  output logic                  code_bit
);

  // code NCO, one half-chip tick per carry out of 32 bits
  // As in the carrier NCOs, the two 16-bit halves are separate loops with a registered carry.
  localparam int HALF = NCO_WIDTH / 2;

  logic [HALF-1:0] code_low;
  logic            carry;
  logic [HALF-1:0] code_high;
  logic            start_high;
  logic            tick;
  logic            start_delayed;

  always_ff @(posedge clk) begin
    if (start) begin
      code_low <= '0;
      carry <= 1'b0;
    end else begin
      {carry, code_low} <= code_low + code_frequency[HALF-1:0];
    end
  end

  always_ff @(posedge clk) begin
    start_high <= start;
    start_delayed <= start_high;
  end

  always_ff @(posedge clk) begin
    if (start_high) begin
      code_high <= '0;
      tick <= 1'b0;
    end else begin
      {tick, code_high} <= code_high + code_frequency[NCO_WIDTH-1:HALF] + HALF'(carry);
    end
  end

  // Gold code, one chip every second tick
  logic [LFSR_WIDTH-1:0] g1;
  logic [LFSR_WIDTH-1:0] g2;
  logic [LFSR_WIDTH-1:0] chip_count;
  logic                  second_half;
  logic                  code_end;
  logic                  new_chip;
  logic                  next_bit;

  assign code_end = chip_count == code_last;
  assign new_chip = tick && second_half;

  always_comb begin
    if (start_delayed || (new_chip && code_end)) begin
      next_bit = g1_init[0] ^ g2_init[0];
    end else if (new_chip) begin
      next_bit = g1[1] ^ g2[1];
    end else begin
      next_bit = g1[0] ^ g2[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_delayed || (new_chip && code_end)) begin
      g1 <= g1_init;
      g2 <= g2_init;
      chip_count <= '0;
    end else if (new_chip) begin
      g1 <= {^(g1 & g1_taps), g1[LFSR_WIDTH-1:1]};
      g2 <= {^(g2 & g2_taps), g2[LFSR_WIDTH-1:1]};
      chip_count <= chip_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_delayed) begin
      second_half <= 1'b0;
    end else if (tick) begin
      second_half <= !second_half;
    end
  end

  // shift register control, applied at the taps
  always_ff @(posedge clk) begin
    code_clear <= start_delayed;
    code_advance <= tick && !start_delayed;
    code_bit <= next_bit;
  end

endmodule
