module acq_dump_head
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    load,
  input  logic [SLOT_WIDTH-1:0]   slot,
  input  logic [SHIFT_WIDTH-1:0]  dump_shift,
  input  logic [ACC_WIDTH-1:0]    head_a_i,
  input  logic [ACC_WIDTH-1:0]    head_a_q,
  input  logic [ACC_WIDTH-1:0]    head_b_i,
  input  logic [ACC_WIDTH-1:0]    head_b_q,
  output logic                    beat_valid,
  output logic [SLOT_WIDTH-1:0]   beat_slot,
  output logic [PHASE_WIDTH-1:0]  beat_phase,
  output logic [4*BEAT_WIDTH-1:0] beat_data,
  output logic                    beat_sat,
  output logic                    busy
);

  localparam int ROUND_WIDTH = ACC_WIDTH + 1;
  localparam logic [PHASE_WIDTH-1:0] LAST_PHASE = PHASE_WIDTH'(CODE_PHASES - 1);
  localparam logic signed [ROUND_WIDTH-1:0] BEAT_MAX = ROUND_WIDTH'(2 ** (BEAT_WIDTH - 1) - 1);
  localparam logic signed [ROUND_WIDTH-1:0] BEAT_MIN = ROUND_WIDTH'(-(2 ** (BEAT_WIDTH - 1)));

  logic                   head_valid;
  logic [PHASE_WIDTH-1:0] head_phase;
  logic [SLOT_WIDTH-1:0]  head_slot;

  // beat counter for the chain head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_phase <= '0;
    end else if (load) begin
      head_valid <= 1'b1;
      head_phase <= '0;
    end else if (head_valid) begin
      head_valid <= head_phase != LAST_PHASE;
      head_phase <= head_phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_slot <= slot;
    end
  end

  // round half up
  logic [ROUND_WIDTH-1:0]      half;
  logic [3:0][ACC_WIDTH-1:0]   head;
  logic [3:0][ROUND_WIDTH-1:0] rounded;
  logic                        rounded_valid;
  logic [PHASE_WIDTH-1:0]      rounded_phase;
  logic [SLOT_WIDTH-1:0]       rounded_slot;

  assign half = (dump_shift == '0) ? '0 : ROUND_WIDTH'(1) << (dump_shift - 1'b1);
  assign head = {head_b_q, head_b_i, head_a_q, head_a_i};

  for (genvar component = 0; component < 4; component++) begin : g_round
    logic [ACC_WIDTH-1:0] value;

    assign value = head[component];

    always_ff @(posedge clk) begin
      rounded[component] <= {value[ACC_WIDTH-1], value} + half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    rounded_phase <= head_phase;
    rounded_slot <= head_slot;
  end

  // shift and saturate to the beat
  logic [3:0] clamped;

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic signed [ROUND_WIDTH-1:0] shifted;
    logic                          high;
    logic                          low;

    assign shifted = $signed(rounded[component]) >>> dump_shift;
    assign high = shifted > BEAT_MAX;
    assign low = shifted < BEAT_MIN;
    assign clamped[component] = high || low;
    assign beat_data[component*BEAT_WIDTH+:BEAT_WIDTH] = high ? BEAT_MAX[BEAT_WIDTH-1:0] : low ? BEAT_MIN[BEAT_WIDTH-1:0] : shifted[BEAT_WIDTH-1:0];
  end

  assign beat_valid = rounded_valid;
  assign beat_slot = rounded_slot;
  assign beat_phase = rounded_phase;
  assign beat_sat = rounded_valid && (clamped != '0);
  assign busy = head_valid || rounded_valid;

endmodule
