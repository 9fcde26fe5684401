module tb_correlator;
  timeunit 1ns;
  timeprecision 1ps;
  import acq_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [7:0]             a_i = '0;
  logic [7:0]             a_q = '0;
  logic [7:0]             b_i = '0;
  logic [7:0]             b_q = '0;
  logic                   first = 1'b0;
  logic                   load = 1'b0;
  logic                   code_clear = 1'b0;
  logic                   code_advance = 1'b0;
  logic                   code_bit = 1'b0;
  logic [2:0]             slot = '0;
  logic [3:0]             dump_shift = '0;
  logic                   beat_valid;
  logic [2:0]             beat_slot;
  logic [5:0]             beat_phase;
  logic [63:0]            beat_data;
  logic                   beat_sat;
  logic                   busy;
  logic [CODE_PHASES-1:0] code_model;
  int                     wrong_shift = 0;
  int                     errors = 0;
  bit                     clamped;

  always #1 clk = ~clk;

  acq_correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .sample_a_i(a_i),
    .sample_a_q(a_q),
    .sample_b_i(b_i),
    .sample_b_q(b_q),
    .first_ahead(first),
    .load(load),
    .code_clear(code_clear),
    .code_advance(code_advance),
    .code_bit(code_bit),
    .slot(slot),
    .dump_shift(dump_shift),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_phase(beat_phase),
    .beat_data(beat_data),
    .beat_sat(beat_sat),
    .busy(busy)
  );

  // round half up, then saturate to 16 bits
  function automatic logic [15:0] beat_of(longint sum, int shift);
    longint value;
    value = shift > 0 ? (sum + (longint'(1) << (shift - 1))) >>> shift : sum;
    if (value > 32767) begin
      value = 32767;
      clamped = 1'b1;
    end
    if (value < -32768) begin
      value = -32768;
      clamped = 1'b1;
    end
    return 16'(value);
  endfunction

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // one window of constant samples, with the code register set up first
  task automatic window(int x_a_i, int x_a_q, int x_b_i, int x_b_q, int length, int shift, int window_slot,
                        logic clear_bit, int advances, logic [7:0] advance_bits);
    int          beats;
    int          sign;
    logic [63:0] want;

    code_clear = 1'b1;
    code_bit = clear_bit;
    step();
    code_model = '0;
    code_model[0] = clear_bit;
    code_clear = 1'b0;
    for (int count = 0; count < advances; count++) begin
      code_advance = 1'b1;
      code_bit = advance_bits[count];
      step();
      code_model = {code_model[CODE_PHASES-2:0], advance_bits[count]};
    end
    code_advance = 1'b0;
    dump_shift = 4'(shift);
    slot = 3'(window_slot);

    // the window start leads its sample by one cycle
    first = 1'b1;
    step();
    a_i = 8'(x_a_i);
    a_q = 8'(x_a_q);
    b_i = 8'(x_b_i);
    b_q = 8'(x_b_q);
    for (int sample = 0; sample < length; sample++) begin
      first = sample == length - 1;
      step();
    end
    first = 1'b0;
    load = 1'b1;
    a_i = '0;
    a_q = '0;
    b_i = '0;
    b_q = '0;
    step();
    load = 1'b0;

    beats = 0;
    while (beats < CODE_PHASES) begin
      step();
      if (beat_valid) begin
        sign = code_model[beat_phase] ? -1 : 1;
        clamped = 1'b0;
        want[15:0] = beat_of(sign * x_a_i * length, shift + wrong_shift);
        want[31:16] = beat_of(sign * x_a_q * length, shift + wrong_shift);
        want[47:32] = beat_of(sign * x_b_i * length, shift + wrong_shift);
        want[63:48] = beat_of(sign * x_b_q * length, shift + wrong_shift);
        if (beat_phase != 6'(beats) || beat_slot != 3'(window_slot) || beat_data != want || beat_sat != clamped) begin
          errors++;
          $display("beat %0d: phase %0d slot %0d data %h sat %0d, want data %h sat %0d",
                   beats, beat_phase, beat_slot, beat_data, beat_sat, want, clamped);
        end
        beats++;
      end
    end
    step();
    if (beat_valid || busy) begin
      errors++;
      $display("chain not empty after %0d beats", CODE_PHASES);
    end
  endtask

  initial begin
    void'($value$plusargs("wrong_shift=%d", wrong_shift));
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // plain sums, rounding of halves in both signs, saturation, mixed codes
    window(5, -3, 127, -127, 10, 1, 0, 1'b0, 0, 8'h00);
    window(1, 1, -1, -1, 3, 1, 5, 1'b1, 3, 8'b0000_0110);
    window(127, -127, 100, -1, 300, 0, 7, 1'b0, 0, 8'h00);
    window(7, -8, 3, 0, 1000, 9, 2, 1'b1, 8, 8'b1011_0011);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", errors);
    end
    $finish;
  end

endmodule
