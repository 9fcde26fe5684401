module acq_lane_control
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    epoch,
  input  logic                    run_enable,
  input  logic                    reading,
  input  logic                    fault,
  input  logic [WINDOW_WIDTH-1:0] window_last,
  output logic                    running,
  output logic                    want_run,
  output logic                    error,
  output logic                    nco_start,
  output logic                    code_start,
  output logic                    mixer_valid,
  output logic                    window_first,
  output logic                    dump_load,
  output logic [SLOT_WIDTH-1:0]   dump_slot
);

  // pipeline stages after the delay line, counted from its output register
  localparam int CODE_STAGE = 1;
  localparam int MIXER_STAGE = 4;
  localparam int ROOT_STAGE = 5;
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(WINDOWS - 1);

  logic                    in_epoch;
  logic                    waiting;
  logic [WINDOW_WIDTH-1:0] window_count;
  logic [SLOT_WIDTH-1:0]   window_index;

  // the sample leaving the delay line in this cycle
  logic                    join_epoch;
  logic                    sample_valid;
  logic [WINDOW_WIDTH-1:0] sample_index;
  logic [SLOT_WIDTH-1:0]   sample_window;
  logic                    first_now;
  logic                    last_now;
  logic                    final_dump;

  // a fault in the same cycle still wins below, and its epoch is never dumped
  assign join_epoch = epoch && run_enable && reading;
  assign sample_valid = join_epoch || (in_epoch && !epoch);
  assign sample_index = join_epoch ? '0 : window_count;
  assign sample_window = join_epoch ? '0 : window_index;
  assign first_now = sample_valid && sample_index == '0;
  assign last_now = sample_valid && sample_index == window_last;
  assign final_dump = last_now && sample_window == LAST_SLOT;

  always_ff @(posedge clk) begin
    if (!rst_n || fault) begin
      in_epoch <= 1'b0;
      waiting <= 1'b0;
      window_count <= '0;
      window_index <= '0;
    end else if (sample_valid) begin
      in_epoch <= !final_dump;
      waiting <= final_dump;
      window_count <= last_now ? '0 : sample_index + 1'b1;
      window_index <= last_now ? sample_window + 1'b1 : sample_window;
    end else if (epoch) begin
      in_epoch <= 1'b0;
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_now) begin
      dump_slot <= sample_window;
    end
  end

  assign running = in_epoch || waiting;
  assign want_run = run_enable || running;
  assign error = fault || (epoch && in_epoch);

  // sample-aligned control pipelines
  logic [CODE_STAGE:1]   start_pipe;
  logic [MIXER_STAGE:1]  valid_pipe;
  logic [ROOT_STAGE-1:1] first_pipe;
  logic [ROOT_STAGE+1:1] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pipe <= '0;
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      start_pipe <= join_epoch;
      valid_pipe <= {valid_pipe[MIXER_STAGE-1:1], sample_valid};
      first_pipe <= {first_pipe[ROOT_STAGE-2:1], first_now};
      last_pipe <= {last_pipe[ROOT_STAGE:1], last_now};
    end
  end

  // the dump load reaches each tap with the sample after the last of its window, and the
  // window start leaves a stage early for its register in each tap
  // the carrier NCOs take the start in the epoch cycle itself, as their upper halves trail by a cycle
  assign nco_start = join_epoch;
  assign code_start = start_pipe[CODE_STAGE];
  assign mixer_valid = valid_pipe[MIXER_STAGE];
  assign window_first = first_pipe[ROOT_STAGE-1];
  assign dump_load = last_pipe[ROOT_STAGE+1];

endmodule
