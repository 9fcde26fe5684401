module acq_ring_writer
  import acq_pkg::CODE_PHASES;
#(
  parameter int SLOTS = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          dump_valid,
  input  logic [2:0]    dump_slot,
  input  logic [5:0]    dump_phase,
  input  logic [63:0]   dump_data,
  input  logic          dump_sat,
  input  logic [3:0]    base,
  input  logic          port_taken,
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
  logic [63:0] odd_beat;
  logic        pair_ready;
  logic [4:0]  slot_sum;
  logic [3:0]  ring_slot;
  logic [7:0]  pair_address;
  logic        retry;
  logic [7:0]  retry_address;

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

  // A pair that meets a transform read is written in the next cycle. Reads
  // never come in two cycles running and pairs come every second cycle, so
  // the retry always finds the port free, and the even beat is still held.
  always_ff @(posedge clk) begin
    if (!rst_n)
      retry <= 1'b0;
    else
      retry <= pair_ready && port_taken;
  end

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      odd_beat <= beat_data;
      retry_address <= pair_address;
    end
  end

  assign write_request = (pair_ready && !port_taken) || retry;
  assign write_address = retry ? retry_address : pair_address;
  assign write_data = retry ? {odd_beat, even_beat} : {beat_data, even_beat};

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  retry_finds_port_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(retry && (port_taken || pair_ready)));

endmodule
