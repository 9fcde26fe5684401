module acq_ring_writer
  import acq_pkg::CODE_PHASES;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          dump_valid,
  input  logic [2:0]    dump_slot,
  input  logic [5:0]    dump_phase,
  input  logic [63:0]   dump_data,
  input  logic          dump_sat,
  output logic          beat_valid,
  output logic [2:0]    beat_slot,
  output logic [5:0]    beat_phase,
  output logic          beat_sat,
  output logic          write_request,
  output logic [7:0]    write_address,
  output logic [127:0]  write_data
);

  localparam int WORDS_PER_SLOT = CODE_PHASES / 2;

  logic [63:0] beat_data;
  logic [63:0] even_beat;

  // dump port entry registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= dump_valid;
  end

  always_ff @(posedge clk) begin
    beat_slot <= dump_slot;
    beat_phase <= dump_phase;
    beat_data <= dump_data;
    beat_sat <= dump_sat;
  end

  // pair packing, even code phase in the low half
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_phase[0])
      even_beat <= beat_data;
  end

  assign write_request = beat_valid && beat_phase[0];
  assign write_address = 8'(beat_slot * WORDS_PER_SLOT) + 8'(beat_phase[5:1]);
  assign write_data = {beat_data, even_beat};

endmodule
