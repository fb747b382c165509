// Clock selector between a functional clock and the test clock.
module plover_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,   // static in each mode
  output logic clk_out
);

  logic func_select;

  // Kit cells rather than an inferred mux: synthesis adds the consensus term
  // clk_func & clk_test to an inferred one, and through it case analysis on
  // test_mode no longer stops the unselected clock.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
