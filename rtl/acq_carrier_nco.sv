module acq_carrier_nco
  import acq_pkg::*;
(
  input  logic                   clk,
  input  logic                   start,
  input  logic [NCO_WIDTH-1:0]   frequency,
  output logic [TABLE_WIDTH-1:0] cosine,
  output logic [TABLE_WIDTH-1:0] sine
);

  localparam int INDEX_WIDTH = 6;

  // round(15 cos(2 pi i / 64)) for the first quarter, i = 0 to 16
  function automatic logic [TABLE_WIDTH-1:0] quarter(input logic [4:0] index);
    case (index)
      5'd0: quarter = 5'd15;
      5'd1: quarter = 5'd15;
      5'd2: quarter = 5'd15;
      5'd3: quarter = 5'd14;
      5'd4: quarter = 5'd14;
      5'd5: quarter = 5'd13;
      5'd6: quarter = 5'd12;
      5'd7: quarter = 5'd12;
      5'd8: quarter = 5'd11;
      5'd9: quarter = 5'd10;
      5'd10: quarter = 5'd8;
      5'd11: quarter = 5'd7;
      5'd12: quarter = 5'd6;
      5'd13: quarter = 5'd4;
      5'd14: quarter = 5'd3;
      5'd15: quarter = 5'd1;
      default: quarter = 5'd0;
    endcase
  endfunction

  function automatic logic [TABLE_WIDTH-1:0] cosine_of(input logic [INDEX_WIDTH-1:0] index);
    logic [4:0]             folded;
    logic [TABLE_WIDTH-1:0] magnitude;

    folded = index[4] ? 5'd0 - index[4:0] : index[4:0];
    magnitude = quarter(folded);
    cosine_of = (index[5] ^ index[4]) ? -magnitude : magnitude;
  endfunction

  // phase accumulator, zero at epoch sample 0
  // The accumulator is split into two 16-bit loops with the carry between them registered,
  // so the upper half, which alone feeds the tables, trails the lower half by one cycle.
  localparam int HALF = NCO_WIDTH / 2;

  logic [HALF-1:0]        phase_low;
  logic                   carry;
  logic [HALF-1:0]        phase_high;
  logic                   start_high;
  logic [INDEX_WIDTH-1:0] index;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_low <= '0;
      carry <= 1'b0;
    end else begin
      {carry, phase_low} <= phase_low + frequency[HALF-1:0];
    end
  end

  always_ff @(posedge clk) begin
    start_high <= start;
  end

  always_ff @(posedge clk) begin
    if (start_high) begin
      phase_high <= '0;
    end else begin
      phase_high <= phase_high + frequency[NCO_WIDTH-1:HALF] + HALF'(carry);
    end
  end

  assign index = phase_high[HALF-1-:INDEX_WIDTH];

  // quantized tables, sine read a quarter turn back
  always_ff @(posedge clk) begin
    cosine <= cosine_of(index);
    sine <= cosine_of(index - 6'd16);
  end

endmodule
