module acq_ring_writer
  import acq_pkg::CODE_PHASES;
#(
  parameter int SLOTS = 12
) (
  input  logic          clk,
  input  logic          dump_valid,
  input  logic [2:0]    dump_slot,
  input  logic [5:0]    dump_phase,
  input  logic [63:0]   dump_data,
  input  logic          dump_sat,
  input  logic [3:0]    base,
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
  logic        pair_ready;
  logic [4:0]  slot_sum;
  logic [3:0]  ring_slot;
  logic [7:0]  pair_address;

  // the lane registers its dump port at its pins, right below the ring SRAM
  assign beat_valid = dump_valid;
  assign beat_slot = dump_slot;
  assign beat_phase = dump_phase;
  assign beat_data = dump_data;
  assign beat_sat = dump_sat;

  // pair packing, even code phase in the low half, dump d of ring epoch e in slot (8e + d) mod SLOTS
  assign pair_ready = beat_valid && beat_phase[0];
  assign slot_sum = 5'(base) + 5'(beat_slot);
  assign ring_slot = slot_sum >= 5'(SLOTS) ? 4'(slot_sum - 5'(SLOTS)) : 4'(slot_sum);
  assign pair_address = 8'(ring_slot * WORDS_PER_SLOT) + 8'(beat_phase[5:1]);

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_phase[0])
      even_beat <= beat_data;
  end

  assign write_request = pair_ready;
  assign write_address = pair_address;
  assign write_data = {beat_data, even_beat};

endmodule
