module acq_magnitude (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [5:0]         shift,
  input  logic               in_valid,
  input  logic signed [19:0] in_re,
  input  logic signed [19:0] in_im,
  output logic               out_ahead,
  output logic [31:0]        out_power
);

  localparam int WIDTH = 39;
  localparam int ROWS = 41;

  typedef logic [WIDTH-1:0] row_t;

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

  row_t               rows [ROWS];
  row_t               level_rows [LEVELS+1][ROWS];
  row_t               tree_sum;
  row_t               tree_carry;
  row_t               partial_sum;
  row_t               partial_carry;
  logic               partial_valid;
  logic [WIDTH-1:0]   power;
  logic [WIDTH-1:0]   shifted;

  // x = -s 2^19 + u, so x^2 = u^2 + s (2^38 - 2^20 u), with u^2 as symmetric partial products
  always_comb begin
    for (int i = 0; i < 19; i++) begin
      rows[i] = '0;
      rows[20+i] = '0;
      rows[i][2*i] = in_re[i];
      rows[20+i][2*i] = in_im[i];
      for (int j = i + 1; j < 19; j++) begin
        rows[i][i+j+1] = in_re[i] & in_re[j];
        rows[20+i][i+j+1] = in_im[i] & in_im[j];
      end
    end
    rows[19] = in_re[19] ? {~in_re[18:0], 20'd0} : '0;
    rows[39] = in_im[19] ? {~in_im[18:0], 20'd0} : '0;

    // both signs' constants, 2^20 + 2^38 each, taken mod 2^39
    rows[40] = '0;
    rows[40][38] = in_re[19] ^ in_im[19];
    rows[40][21] = in_re[19] & in_im[19];
    rows[40][20] = in_re[19] ^ in_im[19];
  end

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
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  always_ff @(posedge clk) begin
    power <= partial_sum + partial_carry;
  end

  // magnitude shift, then saturation at 32 bits
  assign shifted = power >> shift;

  always_ff @(posedge clk) begin
    out_power <= |shifted[38:32] ? 32'hffff_ffff : shifted[31:0];
  end

  // out_ahead marks the cycle before out_power holds a bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      out_ahead <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      out_ahead <= partial_valid;
    end
  end

endmodule
