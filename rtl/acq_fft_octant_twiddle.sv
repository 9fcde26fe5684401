module acq_fft_octant_twiddle (
  input  logic               clk,
  input  logic [1:0]         octant,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // cos of pi/4 scaled by 2^14
  localparam int DIAGONAL = 11585;
  localparam int ROUNDING = 8192;

  logic signed [18:0] a;
  logic signed [18:0] b;
  logic signed [18:0] u_value;
  logic signed [18:0] v_value;
  logic               diagonal;

  logic signed [18:0] operand_u;
  logic signed [18:0] operand_v;
  logic               operand_diagonal;
  logic               operand_v_inverted;

  logic signed [33:0] u_wide;
  logic signed [33:0] v_wide;
  logic signed [17:0] u_product;
  logic signed [17:0] v_product;

  assign a = 19'(in_re);
  assign b = 19'(in_im);
  assign diagonal = octant[0];

  // octants 0 to 3 stand for W^0, W^2, W^4 and W^6 of the 16-point transform
  always_comb begin
    unique case (octant)
      2'd0: begin
        u_value = a;
        v_value = b;
      end
      2'd1: begin
        u_value = b + a;
        v_value = b - a;
      end
      2'd2: begin
        u_value = b;
        v_value = -a;
      end
      default: begin
        u_value = b - a;
        v_value = ~(b + a);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_u <= u_value;
    operand_v <= v_value;
    operand_diagonal <= diagonal;
    operand_v_inverted <= octant == 2'd3;
  end

  // 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1, and an inverted operand gets its constant back
  assign u_wide = 34'(operand_u);
  assign v_wide = 34'(operand_v);
  assign u_product = 18'(((u_wide <<< 13) + (u_wide <<< 11) + (u_wide <<< 10) + (u_wide <<< 8) + (u_wide <<< 6) + u_wide
                         + 34'(ROUNDING)) >>> 14);
  assign v_product = 18'(((v_wide <<< 13) + (v_wide <<< 11) + (v_wide <<< 10) + (v_wide <<< 8) + (v_wide <<< 6) + v_wide
                         + 34'(ROUNDING) + (operand_v_inverted ? 34'(DIAGONAL) : 34'sd0)) >>> 14);

  always_ff @(posedge clk) begin
    if (operand_diagonal) begin
      out_re <= u_product;
      out_im <= v_product;
    end else begin
      out_re <= operand_u[17:0];
      out_im <= operand_v[17:0];
    end
  end

endmodule
