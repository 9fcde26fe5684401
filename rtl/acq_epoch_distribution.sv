module acq_epoch_distribution (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            epoch_strobe,
  output logic            survey_epoch,
  output logic [3:0]      pair_epoch,
  output logic [3:0][6:0] pair_count
);

  logic            pin_epoch;
  logic [1:0]      half_epoch;
  logic [6:0]      core_count;
  logic [1:0][6:0] half_count;

  // pin register at the west edge
  always_ff @(posedge clk) begin
    pin_epoch <= epoch_strobe;
  end

  // free-running count of core cycles, on the ungated clock beside the pin register
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_count <= 7'd0;
    else
      core_count <= core_count + 7'd1;
  end

  // each branch has its own flip-flop placed along the row, and the keep
  // attribute stops synthesis from merging the copies; the count takes the
  // same stages as the strobe, so every lane sees the same value in the same cycle

  // stage 1, one copy for each half of the row and one for survey control
  (* keep *) always_ff @(posedge clk) half_epoch[0] <= pin_epoch;
  (* keep *) always_ff @(posedge clk) half_epoch[1] <= pin_epoch;
  (* keep *) always_ff @(posedge clk) survey_epoch <= pin_epoch;
  (* keep *) always_ff @(posedge clk) half_count[0] <= core_count;
  (* keep *) always_ff @(posedge clk) half_count[1] <= core_count;

  // stage 2, one copy for each pair of columns
  (* keep *) always_ff @(posedge clk) pair_epoch[0] <= half_epoch[0];
  (* keep *) always_ff @(posedge clk) pair_epoch[1] <= half_epoch[0];
  (* keep *) always_ff @(posedge clk) pair_epoch[2] <= half_epoch[1];
  (* keep *) always_ff @(posedge clk) pair_epoch[3] <= half_epoch[1];
  (* keep *) always_ff @(posedge clk) pair_count[0] <= half_count[0];
  (* keep *) always_ff @(posedge clk) pair_count[1] <= half_count[0];
  (* keep *) always_ff @(posedge clk) pair_count[2] <= half_count[1];
  (* keep *) always_ff @(posedge clk) pair_count[3] <= half_count[1];

endmodule
