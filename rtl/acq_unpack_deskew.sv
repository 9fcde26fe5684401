module acq_unpack_deskew
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic [WORD_WIDTH-1:0]   word,
  input  logic                    word_gap,
  input  logic [1:0]              sample_phase,
  input  logic                    reading,
  input  logic                    running,
  input  logic [DESKEW_WIDTH-1:0] deskew,
  output logic [SAMPLE_WIDTH-1:0] sample,
  output logic                    gap
);

  localparam int ALIGN_STAGES = 3;

  // unpack, sample 0 first
  logic [SAMPLE_WIDTH-1:0] sample_in;

  assign sample_in = reading ? word[sample_phase*SAMPLE_WIDTH+:SAMPLE_WIDTH] : '0;
  assign gap = running && reading && word_gap && sample_phase == 2'd0;

  // delay line, tap 0 is the entering sample itself
  logic [SAMPLE_WIDTH-1:0] line [DESKEW_MAX];
  logic [SAMPLE_WIDTH-1:0] delayed;

  always_ff @(posedge clk) begin
    line[0] <= sample_in;
    for (int stage = 1; stage < DESKEW_MAX; stage++) begin
      line[stage] <= line[stage-1];
    end
  end

  always_comb begin
    if (deskew >= DESKEW_WIDTH'(DESKEW_MAX)) begin
      delayed = line[DESKEW_MAX-1];
    end else if (deskew == '0) begin
      delayed = sample_in;
    end else begin
      delayed = line[deskew[DESKEW_WIDTH-2:0]-1'b1];
    end
  end

  // align with the carrier tables
  logic [SAMPLE_WIDTH-1:0] align [ALIGN_STAGES];

  always_ff @(posedge clk) begin
    align[0] <= delayed;
    for (int stage = 1; stage < ALIGN_STAGES; stage++) begin
      align[stage] <= align[stage-1];
    end
  end

  assign sample = align[ALIGN_STAGES-1];

endmodule
