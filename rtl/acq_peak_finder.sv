module acq_peak_finder
  import acq_pkg::CODE_PHASES;
#(
  parameter int READ_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         read_valid,
  output logic [7:0]   read_address,
  input  logic [31:0]  bin_data,
  output logic [23:0]  list_phase,
  output logic [19:0]  list_bin,
  output logic [127:0] list_power
);

  localparam int BINS = 32 * CODE_PHASES;
  localparam int WORDS = 4 * CODE_PHASES;
  localparam int COUNT_WIDTH = $clog2(BINS + 1);
  localparam int TOTAL_WIDTH = 32 + $clog2(BINS);
  localparam int REMAINDER_WIDTH = $clog2(BINS) + 1;
  localparam int QUOTIENT_WIDTH = TOTAL_WIDTH + 2 - $clog2(BINS);
  localparam int BOUND_WIDTH = (QUOTIENT_WIDTH > 34 ? QUOTIENT_WIDTH : 34) + 2;
  localparam int DIVIDE_STEPS = TOTAL_WIDTH + 1;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DIVIDE,
    RANK
  } state_t;

  // the pass left the lane's total T in bins 6 and 7 of word 254
  localparam logic [7:0] TOTAL_ADDRESS = 8'd254;

  state_t                        state;
  logic [TOTAL_WIDTH-1:0]        total;
  logic [REMAINDER_WIDTH-1:0]    remainder;
  logic [REMAINDER_WIDTH-1:0]    remainder_shifted;
  logic                          quotient_bit;
  logic [5:0]                    divide_count;
  logic                          remainder_zero;
  logic                          divide_last;
  logic [3:0]                    load_count;
  logic                          load_last;

  logic                          reading;
  logic [2:0]                    read_bin;
  logic [7:0]                    read_word;
  logic [READ_LATENCY:0]         arrival;
  logic                          arriving;
  logic [2:0]                    arrival_bin;
  logic [7:0]                    arrival_word;
  logic [COUNT_WIDTH-1:0]        arrival_count;
  logic                          arrival_last;

  logic [33:0]                   triple16;
  logic                          bound_due;
  logic signed [BOUND_WIDTH-1:0] bound;

  logic                          candidate_valid;
  logic                          candidate_last;
  logic                          candidate_eligible;
  logic [31:0]                   candidate_power;
  logic [5:0]                    candidate_phase;
  logic [4:0]                    candidate_bin;
  logic [42:0]                   candidate_key;
  logic [31:0]                   entry_power [4];
  logic [5:0]                    entry_phase [4];
  logic [4:0]                    entry_bin [4];
  logic [3:0]                    entry_valid;
  logic [3:0]                    better;
  logic                          clearing;
  logic                          inserting;

  // T is read first, 2T is divided by N, then one pass ranks the bins as they arrive
  assign load_last = state == LOAD && load_count == 4'(READ_LATENCY + 7);

  assign divide_last = state == DIVIDE && divide_count == 6'(DIVIDE_STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start)
            state <= LOAD;
        end
        LOAD: begin
          if (load_last)
            state <= DIVIDE;
        end
        DIVIDE: begin
          if (divide_last)
            state <= RANK;
        end
        default: begin
          if (candidate_valid && candidate_last) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // long division of 2T by N in place, one quotient bit a cycle
  assign remainder_shifted = {remainder[REMAINDER_WIDTH-2:0], divide_count != 6'(DIVIDE_STEPS - 1) ? total[TOTAL_WIDTH-1] : 1'b0};
  assign quotient_bit = remainder_shifted >= REMAINDER_WIDTH'(BINS);

  always_ff @(posedge clk) begin
    if (start)
      load_count <= 4'd0;
    else if (state == LOAD)
      load_count <= load_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      divide_count <= 6'd0;
    end else if (state == LOAD) begin
      if (load_count == 4'(READ_LATENCY + 6))
        total[31:0] <= bin_data;
      if (load_last)
        total[TOTAL_WIDTH-1:32] <= bin_data[TOTAL_WIDTH-33:0];
    end else if (state == DIVIDE) begin
      total <= {total[TOTAL_WIDTH-2:0], quotient_bit};
      remainder <= quotient_bit ? remainder_shifted - REMAINDER_WIDTH'(BINS) : remainder_shifted;
      divide_count <= divide_count + 6'd1;
    end
  end

  assign remainder_zero = remainder == '0;

  // word reads, one every eight cycles, upper half of each code phase first
  // so that bin 16 comes before bin 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      reading <= 1'b0;
    else if (divide_last)
      reading <= 1'b1;
    else if (read_bin == 3'd7 && read_word == 8'(WORDS - 1))
      reading <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (divide_last) begin
      read_bin <= 3'd0;
      read_word <= 8'd0;
    end else if (reading) begin
      read_bin <= read_bin + 3'd1;
      if (read_bin == 3'd7)
        read_word <= read_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= start || (reading && read_bin == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (start)
      read_address <= TOTAL_ADDRESS;
    else if (reading && read_bin == 3'd0)
      read_address <= read_word ^ 8'd2;
  end

  // the bins come back READ_LATENCY cycles after the read leaves its register, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival <= '0;
    else
      arrival <= {arrival[READ_LATENCY-1:0], divide_last};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      arriving <= 1'b0;
    else if (arrival[READ_LATENCY])
      arriving <= 1'b1;
    else if (arrival_last)
      arriving <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (arrival[READ_LATENCY]) begin
      arrival_bin <= 3'd0;
      arrival_word <= 8'd0;
      arrival_count <= '0;
    end else if (arriving) begin
      arrival_bin <= arrival_bin + 3'd1;
      arrival_count <= arrival_count + COUNT_WIDTH'(1);
      if (arrival_bin == 3'd7)
        arrival_word <= arrival_word + 8'd1;
    end
  end

  assign arrival_last = arriving && arrival_count == COUNT_WIDTH'(BINS - 1);

  // N x P0 + 2T > 3N x P16 is P0 >= 3 P16 - H with H = floor((2T - 1) / N) = q - (r == 0);
  // bin 16 comes first in each code phase, so its bound is ready for bin 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      bound_due <= 1'b0;
    else
      bound_due <= arriving && arrival_word[1:0] == 2'd0 && arrival_bin == 3'd0;
  end

  always_ff @(posedge clk) begin
    if (arriving && arrival_word[1:0] == 2'd0 && arrival_bin == 3'd0)
      triple16 <= (34'(bin_data) << 1) + 34'(bin_data);
    if (bound_due)
      bound <= BOUND_WIDTH'(triple16) - BOUND_WIDTH'(total[QUOTIENT_WIDTH-1:0]) + BOUND_WIDTH'(remainder_zero);
  end

  // candidate register, which holds only bins that may be ranked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_valid <= arriving;
      candidate_last <= arrival_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      candidate_power <= bin_data;
      candidate_phase <= arrival_word[7:2];
      candidate_bin <= {~arrival_word[1], arrival_word[0], arrival_bin};
      candidate_eligible <= arrival_word[1:0] != 2'd2 || arrival_bin != 3'd0
                         || $signed(BOUND_WIDTH'(bin_data)) >= bound;
    end
  end

  // four entries, best first, the valid ones at the front; the candidate goes
  // in above the first entry it beats
  assign candidate_key = {candidate_power, ~candidate_phase, ~candidate_bin};

  always_comb begin
    for (int i = 0; i < 4; i++)
      better[i] = !entry_valid[i] || candidate_key > {entry_power[i], ~entry_phase[i], ~entry_bin[i]};
  end

  // a ranking starts from four empty entries, and an empty entry reads zero;
  // the clearing goes through each entry's load enable, so that synthesis
  // gates the entries' clocks
  assign clearing = !rst_n || start;
  assign inserting = state == RANK && candidate_valid && candidate_eligible;

  always_ff @(posedge clk) begin
    if (clearing)
      entry_valid <= 4'd0;
    else if (inserting && better != 4'd0)
      entry_valid <= {entry_valid[2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (clearing || (inserting && better[0])) begin
      entry_power[0] <= clearing ? 32'd0 : candidate_power;
      entry_phase[0] <= clearing ? 6'd0 : candidate_phase;
      entry_bin[0] <= clearing ? 5'd0 : candidate_bin;
    end
    for (int i = 1; i < 4; i++) begin
      if (clearing || (inserting && better[i])) begin
        entry_power[i] <= clearing ? 32'd0 : better[i - 1] ? entry_power[i - 1] : candidate_power;
        entry_phase[i] <= clearing ? 6'd0 : better[i - 1] ? entry_phase[i - 1] : candidate_phase;
        entry_bin[i] <= clearing ? 5'd0 : better[i - 1] ? entry_bin[i - 1] : candidate_bin;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      list_phase[6*i +: 6] = entry_phase[i];
      list_bin[5*i +: 5] = entry_bin[i];
      list_power[32*i +: 32] = entry_power[i];
    end
  end

endmodule
