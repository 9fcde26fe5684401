module shift_mode (
  output logic scan_enable
);

  // the shift SDCs hold scan_en at 1 by case analysis
  assign scan_enable = 1'b1;

endmodule
