module acq_correlator
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SAMPLE_WIDTH-1:0] sample_a_i,
  input  logic [SAMPLE_WIDTH-1:0] sample_a_q,
  input  logic [SAMPLE_WIDTH-1:0] sample_b_i,
  input  logic [SAMPLE_WIDTH-1:0] sample_b_q,
  input  logic                    first_ahead,
  input  logic                    load,
  input  logic                    code_clear,
  input  logic                    code_advance,
  input  logic                    code_bit,
  input  logic [SLOT_WIDTH-1:0]   slot,
  input  logic [SHIFT_WIDTH-1:0]  dump_shift,
  output logic                    beat_valid,
  output logic [SLOT_WIDTH-1:0]   beat_slot,
  output logic [PHASE_WIDTH-1:0]  beat_phase,
  output logic [4*BEAT_WIDTH-1:0] beat_data,
  output logic                    beat_sat,
  output logic                    busy
);

  localparam int CARRIER_WIDTH = 2 * SAMPLE_WIDTH + 2;
  localparam int FIRST_BIT = 2 * SAMPLE_WIDTH;
  localparam int LOAD_BIT = 2 * SAMPLE_WIDTH + 1;

  // broadcast tree, one register level per group of taps
  logic [GROUPS-1:0][CARRIER_WIDTH-1:0] carrier_a;
  logic [GROUPS-1:0][CARRIER_WIDTH-1:0] carrier_b;
  logic [GROUPS-1:0][1:0]               code_control;
  logic [0:0][0:0]                      code_leaf;

  acq_broadcast #(
    .WIDTH(CARRIER_WIDTH),
    .COPIES(GROUPS)
  ) u_carrier_a_broadcast (
    .clk(clk),
    .root({load, first_ahead, sample_a_q, sample_a_i}),
    .leaves(carrier_a)
  );

  acq_broadcast #(
    .WIDTH(CARRIER_WIDTH),
    .COPIES(GROUPS)
  ) u_carrier_b_broadcast (
    .clk(clk),
    .root({load, first_ahead, sample_b_q, sample_b_i}),
    .leaves(carrier_b)
  );

  acq_broadcast #(
    .WIDTH(2),
    .COPIES(GROUPS)
  ) u_code_broadcast (
    .clk(clk),
    .root({code_advance, code_clear}),
    .leaves(code_control)
  );

  acq_broadcast #(
    .WIDTH(1),
    .COPIES(1)
  ) u_code_bit_broadcast (
    .clk(clk),
    .root(code_bit),
    .leaves(code_leaf)
  );

  // code shift register and taps
  logic [CODE_PHASES-1:0]  code_shift;
  logic [ACC_WIDTH-1:0]    chain_a_i [CODE_PHASES+1];
  logic [ACC_WIDTH-1:0]    chain_a_q [CODE_PHASES+1];
  logic [ACC_WIDTH-1:0]    chain_b_i [CODE_PHASES+1];
  logic [ACC_WIDTH-1:0]    chain_b_q [CODE_PHASES+1];

  assign chain_a_i[CODE_PHASES] = '0;
  assign chain_a_q[CODE_PHASES] = '0;
  assign chain_b_i[CODE_PHASES] = '0;
  assign chain_b_q[CODE_PHASES] = '0;

  for (genvar phase = 0; phase < CODE_PHASES; phase++) begin : g_phase
    localparam int GROUP = phase / GROUP_SIZE;

    logic shift_in;
    logic clear_value;

    // half chips before the epoch carry bit 0
    if (phase == 0) begin : g_head
      assign shift_in = code_leaf[0][0];
      assign clear_value = code_leaf[0][0];
    end else begin : g_body
      assign shift_in = code_shift[phase-1];
      assign clear_value = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (code_control[GROUP][0]) begin
        code_shift[phase] <= clear_value;
      end else if (code_control[GROUP][1]) begin
        code_shift[phase] <= shift_in;
      end
    end

    acq_tap u_tap_a (
      .clk(clk),
      .first_ahead(carrier_a[GROUP][FIRST_BIT]),
      .load(carrier_a[GROUP][LOAD_BIT]),
      .code(code_shift[phase]),
      .sample_i(carrier_a[GROUP][SAMPLE_WIDTH-1:0]),
      .sample_q(carrier_a[GROUP][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
      .chain_in_i(chain_a_i[phase+1]),
      .chain_in_q(chain_a_q[phase+1]),
      .dump_i(chain_a_i[phase]),
      .dump_q(chain_a_q[phase])
    );

    acq_tap u_tap_b (
      .clk(clk),
      .first_ahead(carrier_b[GROUP][FIRST_BIT]),
      .load(carrier_b[GROUP][LOAD_BIT]),
      .code(code_shift[phase]),
      .sample_i(carrier_b[GROUP][SAMPLE_WIDTH-1:0]),
      .sample_q(carrier_b[GROUP][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
      .chain_in_i(chain_b_i[phase+1]),
      .chain_in_q(chain_b_q[phase+1]),
      .dump_i(chain_b_i[phase]),
      .dump_q(chain_b_q[phase])
    );
  end

  // single rounder and saturator at the head of the chain
  acq_dump_head u_dump_head (
    .clk(clk),
    .rst_n(rst_n),
    .load(carrier_a[0][LOAD_BIT]),
    .slot(slot),
    .dump_shift(dump_shift),
    .head_a_i(chain_a_i[0]),
    .head_a_q(chain_a_q[0]),
    .head_b_i(chain_b_i[0]),
    .head_b_q(chain_b_q[0]),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_phase(beat_phase),
    .beat_data(beat_data),
    .beat_sat(beat_sat),
    .busy(busy)
  );

endmodule
