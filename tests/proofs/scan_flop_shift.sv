module scan_flop_shift (
  input logic clk,
  input logic d,
  input logic si
);

  logic scan_enable;
  logic qn;
  logic past_valid = 1'b0;
  logic past_si;

  shift_mode u_mode (
    .scan_enable(scan_enable)
  );

  `SCAN_FLOP u_flop (
    .CLK(clk),
    .D(d),
    .SE(scan_enable),
    .SI(si),
    .QN(qn)
  );

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_si <= si;
  end

  // QN is inverted, so the state after an edge is the SI that the edge sampled, whatever D was
  always_comb begin
    if (past_valid) begin
      assert (qn == !past_si);
    end
  end

endmodule
