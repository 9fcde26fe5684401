module acq_epoch_distribution (
  input  logic       clk,
  input  logic       epoch_strobe,
  output logic       survey_epoch,
  output logic [3:0] pair_epoch
);

  logic       pin_epoch;
  logic [1:0] half_epoch;

  // pin register at the west edge
  always_ff @(posedge clk) begin
    pin_epoch <= epoch_strobe;
  end

  // each branch has its own flip-flop placed along the row, and the keep
  // attribute stops synthesis from merging the copies

  // stage 1, one copy for each half of the row and one for survey control
  (* keep *) always_ff @(posedge clk) half_epoch[0] <= pin_epoch;
  (* keep *) always_ff @(posedge clk) half_epoch[1] <= pin_epoch;
  (* keep *) always_ff @(posedge clk) survey_epoch <= pin_epoch;

  // stage 2, one copy for each pair of columns
  (* keep *) always_ff @(posedge clk) pair_epoch[0] <= half_epoch[0];
  (* keep *) always_ff @(posedge clk) pair_epoch[1] <= half_epoch[0];
  (* keep *) always_ff @(posedge clk) pair_epoch[2] <= half_epoch[1];
  (* keep *) always_ff @(posedge clk) pair_epoch[3] <= half_epoch[1];

endmodule
