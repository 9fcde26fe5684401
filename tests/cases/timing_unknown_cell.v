module acq_lane (core_clk);
  input core_clk;

  NOT_A_CELL u_missing (.A(core_clk));
endmodule
