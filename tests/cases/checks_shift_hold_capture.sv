module shift_mode (
  output logic scan_enable
);

  // capture, in which D is sampled, so the shift-hold proof must fail
  assign scan_enable = 1'b0;

endmodule
