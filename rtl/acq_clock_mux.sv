module acq_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // one strong cell drives the tree's root; the select is static in every
  // mode, so the AND-OR cannot glitch
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1(clk_test),
    .A2(select_test),
    .B1(clk_func),
    .B2(select_func),
    .Y(clk_out)
  );

endmodule
