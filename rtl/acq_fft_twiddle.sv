module acq_fft_twiddle (
  input  logic               clk,
  input  logic               next_second_cycle,
  input  logic [2:0]         next_index,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  output logic signed [16:0] item_re,
  output logic signed [16:0] item_im
);

  // twiddle constants, cos and sin of pi/8 and pi/4 scaled by 2^14
  localparam int COS_EIGHTH = 15137;
  localparam int SIN_EIGHTH = 6270;
  localparam int DIAGONAL = 11585;
  localparam int ROUNDING = 8192;
  localparam int INVERTED_ROWS = 4;
  localparam int ROWS = 11;

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int tree_levels(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  typedef enum logic [1:0] {
    BYPASS,
    OBLIQUE,
    DIAGONAL_SUM
  } mode_t;

  typedef enum logic [1:0] {
    ADD_NONE,
    ADD_PLUS,
    ADD_MINUS
  } addend_t;

  mode_t              next_mode;
  logic               next_p_from_im;
  logic               next_p_invert;
  logic               next_q_from_im;
  logic               next_q_invert;
  logic               next_sum_uses_im;
  addend_t            next_sum_addend;
  logic               next_sum_invert;
  logic [14:0]        next_correction;

  logic               second_cycle;
  mode_t              mode;
  logic               p_from_im;
  logic               p_invert;
  logic               q_from_im;
  logic               q_invert;
  logic               sum_uses_im;
  addend_t            sum_addend;
  logic               sum_invert;
  logic [14:0]        correction;

  logic signed [16:0] sum_re_part;
  logic signed [16:0] sum_value;
  logic signed [16:0] p_value;
  logic signed [16:0] q_value;

  mode_t              operand_mode;
  logic signed [16:0] operand_p;
  logic signed [16:0] operand_q;
  logic [14:0]        operand_correction;

  logic signed [31:0] p_wide;
  logic signed [31:0] q_wide;
  logic signed [31:0] term_a;
  logic signed [31:0] term_b;
  logic signed [31:0] term_c;
  logic [31:0]        rows [ROWS];
  logic [31:0]        level_rows [LEVELS+1][ROWS];
  logic [31:0]        tree_sum;
  logic [31:0]        tree_carry;
  logic [31:0]        partial_sum;
  logic [31:0]        partial_carry;

  logic signed [16:0] result;
  logic signed [16:0] re_hold;
  logic signed [15:0] x_hold_re;
  logic signed [15:0] x_hold_im;

  // operand choice for the coming cycle: the first cycle forms the real part, the second the imaginary part
  always_comb begin
    next_mode = OBLIQUE;
    next_p_from_im = 1'b0;
    next_p_invert = 1'b0;
    next_q_from_im = 1'b1;
    next_q_invert = 1'b0;
    next_sum_uses_im = 1'b1;
    next_sum_addend = ADD_NONE;
    next_sum_invert = 1'b0;
    unique case ({next_index, next_second_cycle})
      {3'd0, 1'b0}: begin
        next_mode = BYPASS;
        next_sum_uses_im = 1'b0;
        next_sum_addend = ADD_PLUS;
      end
      {3'd0, 1'b1}: begin
        next_mode = BYPASS;
      end
      {3'd4, 1'b0}: begin
        next_mode = BYPASS;
      end
      {3'd4, 1'b1}: begin
        next_mode = BYPASS;
        next_sum_uses_im = 1'b0;
        next_sum_addend = ADD_MINUS;
      end
      {3'd2, 1'b0}: begin
        next_mode = DIAGONAL_SUM;
        next_sum_addend = ADD_PLUS;
      end
      {3'd2, 1'b1}: begin
        next_mode = DIAGONAL_SUM;
        next_sum_addend = ADD_MINUS;
      end
      {3'd6, 1'b0}: begin
        next_mode = DIAGONAL_SUM;
        next_sum_addend = ADD_MINUS;
      end
      {3'd6, 1'b1}: begin
        next_mode = DIAGONAL_SUM;
        next_sum_addend = ADD_PLUS;
        next_sum_invert = 1'b1;
      end
      {3'd1, 1'b0}: begin
      end
      {3'd1, 1'b1}: begin
        next_p_from_im = 1'b1;
        next_q_from_im = 1'b0;
        next_q_invert = 1'b1;
      end
      {3'd3, 1'b0}: begin
        next_p_from_im = 1'b1;
        next_q_from_im = 1'b0;
      end
      {3'd3, 1'b1}: begin
        next_p_invert = 1'b1;
      end
      {3'd5, 1'b0}: begin
        next_p_from_im = 1'b1;
        next_q_from_im = 1'b0;
        next_q_invert = 1'b1;
      end
      {3'd5, 1'b1}: begin
        next_p_invert = 1'b1;
        next_q_invert = 1'b1;
      end
      {3'd7, 1'b0}: begin
        next_p_invert = 1'b1;
      end
      default: begin
        next_p_from_im = 1'b1;
        next_p_invert = 1'b1;
        next_q_from_im = 1'b0;
        next_q_invert = 1'b1;
      end
    endcase
  end

  // an inverted operand is one less than its negative, so its constant is added back
  always_comb begin
    next_correction = 15'(ROUNDING);
    if (next_mode == OBLIQUE && next_p_invert)
      next_correction = next_correction + 15'(COS_EIGHTH);
    if (next_mode == OBLIQUE && next_q_invert)
      next_correction = next_correction + 15'(SIN_EIGHTH);
    if (next_mode == DIAGONAL_SUM && next_sum_invert)
      next_correction = next_correction + 15'(DIAGONAL);
  end

  always_ff @(posedge clk) begin
    second_cycle <= next_second_cycle;
    mode <= next_mode;
    p_from_im <= next_p_from_im;
    p_invert <= next_p_invert;
    q_from_im <= next_q_from_im;
    q_invert <= next_q_invert;
    sum_uses_im <= next_sum_uses_im;
    sum_addend <= next_sum_addend;
    sum_invert <= next_sum_invert;
    correction <= next_correction;
  end

  // operand stage
  always_comb begin
    unique case (sum_addend)
      ADD_PLUS: sum_re_part = 17'(x_re);
      ADD_MINUS: sum_re_part = ~17'(x_re);
      default: sum_re_part = 17'sd0;
    endcase
  end

  assign sum_value = (sum_uses_im ? 17'(x_im) : 17'sd0) + sum_re_part + 17'(sum_addend == ADD_MINUS);
  assign p_value = (p_from_im ? 17'(x_im) : 17'(x_re)) ^ {17{p_invert}};
  assign q_value = (q_from_im ? 17'(x_im) : 17'(x_re)) ^ {17{q_invert}};

  always_ff @(posedge clk) begin
    operand_mode <= mode;
    operand_p <= mode == OBLIQUE ? p_value : sum_value ^ {17{sum_invert}};
    operand_q <= mode == OBLIQUE ? q_value : 17'sd0;
    operand_correction <= correction;
  end

  // p x 15137 + q x 6270, or p x 11585 on the diagonals, as shifted rows; a subtracted row
  // is inverted and its one goes into the constant row
  assign p_wide = 32'(operand_p);
  assign q_wide = 32'(operand_q);
  assign term_a = operand_mode == DIAGONAL_SUM ? (p_wide <<< 12) : (p_wide <<< 8);
  assign term_b = operand_mode == DIAGONAL_SUM ? (p_wide <<< 8) : (p_wide <<< 5);
  assign term_c = operand_mode == DIAGONAL_SUM ? (p_wide <<< 6) : 32'sd0;

  assign rows[0] = p_wide <<< 14;
  assign rows[1] = ~(p_wide <<< 10);
  assign rows[2] = p_wide;
  assign rows[3] = ~term_a;
  assign rows[4] = term_b;
  assign rows[5] = term_c;
  assign rows[6] = q_wide <<< 13;
  assign rows[7] = ~(q_wide <<< 11);
  assign rows[8] = q_wide <<< 7;
  assign rows[9] = ~(q_wide <<< 1);
  assign rows[10] = 32'(operand_correction) + 32'(INVERTED_ROWS);

  // layers of 3:2 compressors down to two rows, rows left over pass to the next layer
  always_comb begin
    int count;
    int next;
    count = ROWS;
    for (int i = 0; i < ROWS; i++)
      level_rows[0][i] = rows[i];
    for (int level = 0; level < LEVELS; level++) begin
      next = 0;
      for (int i = 0; i < ROWS; i++)
        level_rows[level+1][i] = '0;
      for (int i = 0; i + 2 < count; i += 3) begin
        level_rows[level+1][next] = level_rows[level][i] ^ level_rows[level][i+1] ^ level_rows[level][i+2];
        level_rows[level+1][next+1] = ((level_rows[level][i] & level_rows[level][i+1])
                                    | (level_rows[level][i] & level_rows[level][i+2])
                                    | (level_rows[level][i+1] & level_rows[level][i+2])) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        level_rows[level+1][next] = level_rows[level][i];
        next++;
      end
      count = next;
    end
  end

  assign tree_sum = level_rows[LEVELS][0];
  assign tree_carry = level_rows[LEVELS][1];

  always_ff @(posedge clk) begin
    partial_sum <= operand_mode == BYPASS ? 32'(p_wide <<< 14) : tree_sum;
    partial_carry <= operand_mode == BYPASS ? 32'd0 : tree_carry;
  end

  // carry-propagate stage and rounding shift
  assign result = 17'($signed(partial_sum + partial_carry) >>> 14);

  // the even item is x itself, the odd item x times the twiddle
  always_ff @(posedge clk) begin
    if (second_cycle) begin
      x_hold_re <= x_re;
      x_hold_im <= x_im;
      item_re <= re_hold;
      item_im <= result;
    end else begin
      re_hold <= result;
      item_re <= 17'(x_hold_re);
      item_im <= 17'(x_hold_im);
    end
  end

endmodule
