module acq_peak_finder
  import acq_pkg::CODE_PHASES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         clear,
  output logic         busy,
  output logic         done,
  output logic         scan_start,
  output logic         scan_step,
  input  logic         scan_valid,
  input  logic [31:0]  scan_power,
  input  logic [5:0]   scan_phase,
  input  logic [4:0]   scan_bin,
  output logic [23:0]  list_phase,
  output logic [19:0]  list_bin,
  output logic [127:0] list_power
);

  localparam int BINS = 32 * CODE_PHASES;
  localparam int COUNT_WIDTH = $clog2(BINS + 1);
  localparam int TOTAL_WIDTH = 32 + $clog2(BINS);
  localparam int REMAINDER_WIDTH = $clog2(BINS) + 1;
  localparam int QUOTIENT_WIDTH = TOTAL_WIDTH + 2 - $clog2(BINS);
  localparam int BOUND_WIDTH = (QUOTIENT_WIDTH > 34 ? QUOTIENT_WIDTH : 34) + 2;
  localparam int DIVIDE_STEPS = TOTAL_WIDTH + 1;
  localparam int WINDOW = 5;
  localparam int RING_STEPS = 4;

  typedef enum logic [1:0] {
    IDLE,
    SUM,
    DIVIDE,
    RANK
  } state_t;

  state_t                        state;
  logic [COUNT_WIDTH-1:0]        step_count;
  logic [COUNT_WIDTH-1:0]        result_count;
  logic [2:0]                    window_count;
  logic [TOTAL_WIDTH-1:0]        total;
  logic [REMAINDER_WIDTH-1:0]    remainder;
  logic [REMAINDER_WIDTH-1:0]    remainder_shifted;
  logic                          quotient_bit;
  logic [5:0]                    divide_count;
  logic                          remainder_zero;
  logic                          sum_last;
  logic                          divide_last;
  logic [33:0]                   triple16;
  logic                          bound_due;
  logic signed [BOUND_WIDTH-1:0] bound;

  logic [31:0]                   candidate_power;
  logic [5:0]                    candidate_phase;
  logic [4:0]                    candidate_bin;
  logic                          candidate_eligible;
  logic [2:0]                    ring_steps_left;
  logic [31:0]                   entry_power [4];
  logic [5:0]                    entry_phase [4];
  logic [4:0]                    entry_bin [4];
  logic [3:0]                    entry_valid;
  logic [42:0]                   candidate_key;
  logic [42:0]                   head_key;
  logic                          insert_step;
  logic                          take;
  logic                          rank_begin;

  // pass one sums every bin into T, then 2T is divided by N, then pass two ranks the bins
  assign sum_last = state == SUM && scan_valid && result_count == COUNT_WIDTH'(BINS - 1);
  assign divide_last = state == DIVIDE && divide_count == 6'(DIVIDE_STEPS - 1);
  assign rank_begin = divide_last;
  assign scan_start = start || rank_begin;
  assign scan_step = step_count != COUNT_WIDTH'(BINS)
                  && (state == SUM || (state == RANK && window_count == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start)
            state <= SUM;
        end
        SUM: begin
          if (sum_last)
            state <= DIVIDE;
        end
        DIVIDE: begin
          if (divide_last)
            state <= RANK;
        end
        default: begin
          if (result_count == COUNT_WIDTH'(BINS) && ring_steps_left == 3'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start || rank_begin) begin
      step_count <= '0;
      result_count <= '0;
      window_count <= 3'd0;
    end else begin
      if (scan_step)
        step_count <= step_count + COUNT_WIDTH'(1);
      if (scan_valid)
        result_count <= result_count + COUNT_WIDTH'(1);
      if (state == RANK)
        window_count <= window_count == 3'(WINDOW - 1) ? 3'd0 : window_count + 3'd1;
    end
  end

  // long division of 2T by N in place, one quotient bit a cycle
  assign remainder_shifted = {remainder[REMAINDER_WIDTH-2:0], state == DIVIDE && divide_count != 6'(DIVIDE_STEPS - 1) ? total[TOTAL_WIDTH-1] : 1'b0};
  assign quotient_bit = remainder_shifted >= REMAINDER_WIDTH'(BINS);

  always_ff @(posedge clk) begin
    if (start) begin
      total <= '0;
      remainder <= '0;
      divide_count <= 6'd0;
    end else if (state == SUM && scan_valid) begin
      total <= total + TOTAL_WIDTH'(scan_power);
    end else if (state == DIVIDE) begin
      total <= {total[TOTAL_WIDTH-2:0], quotient_bit};
      remainder <= quotient_bit ? remainder_shifted - REMAINDER_WIDTH'(BINS) : remainder_shifted;
      divide_count <= divide_count + 6'd1;
    end
  end

  assign remainder_zero = remainder == '0;

  // N x P0 + 2T > 3N x P16 is P0 >= 3 P16 - H with H = floor((2T - 1) / N) = q - (r == 0);
  // bin 16 comes first in each code phase, so its bound is ready for bin 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      bound_due <= 1'b0;
    else
      bound_due <= state == RANK && scan_valid && scan_bin == 5'd16;
  end

  always_ff @(posedge clk) begin
    if (state == RANK && scan_valid && scan_bin == 5'd16)
      triple16 <= (34'(scan_power) << 1) + 34'(scan_power);
    if (bound_due)
      bound <= BOUND_WIDTH'(triple16) - BOUND_WIDTH'(total[QUOTIENT_WIDTH-1:0]) + BOUND_WIDTH'(remainder_zero);
  end

  // four-entry ring, best first: the candidate meets each entry at the head and keeps the smaller,
  // an entry taken from the head carries its valid bit into the candidate
  assign candidate_key = {candidate_power, ~candidate_phase, ~candidate_bin};
  assign head_key = {entry_power[0], ~entry_phase[0], ~entry_bin[0]};
  assign insert_step = ring_steps_left != 3'd0;
  assign take = candidate_eligible && (!entry_valid[0] || candidate_key > head_key);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_steps_left <= 3'd0;
    else if (state == RANK && scan_valid)
      ring_steps_left <= 3'(RING_STEPS);
    else if (insert_step)
      ring_steps_left <= ring_steps_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (state == RANK && scan_valid) begin
      candidate_power <= scan_power;
      candidate_phase <= scan_phase;
      candidate_bin <= scan_bin;
      candidate_eligible <= scan_bin != 5'd0 || $signed(BOUND_WIDTH'(scan_power)) >= bound;
    end else if (insert_step && take) begin
      candidate_power <= entry_power[0];
      candidate_phase <= entry_phase[0];
      candidate_bin <= entry_bin[0];
      candidate_eligible <= entry_valid[0];
    end
  end

  // a ranking starts from four empty entries, and a list without data reads zero
  always_ff @(posedge clk) begin
    if (!rst_n || clear || rank_begin) begin
      entry_valid <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        entry_power[i] <= 32'd0;
        entry_phase[i] <= 6'd0;
        entry_bin[i] <= 5'd0;
      end
    end else if (insert_step) begin
      entry_valid <= {take || entry_valid[0], entry_valid[3:1]};
      for (int i = 0; i < 3; i++) begin
        entry_power[i] <= entry_power[i+1];
        entry_phase[i] <= entry_phase[i+1];
        entry_bin[i] <= entry_bin[i+1];
      end
      entry_power[3] <= take ? candidate_power : entry_power[0];
      entry_phase[3] <= take ? candidate_phase : entry_phase[0];
      entry_bin[3] <= take ? candidate_bin : entry_bin[0];
    end
  end

  assign busy = state != IDLE;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      list_phase[6*i +: 6] = entry_phase[i];
      list_bin[5*i +: 5] = entry_bin[i];
      list_power[32*i +: 32] = entry_power[i];
    end
  end

endmodule
