// Test clock multiplexer cell wrapper
module sae_clock_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire select,
  output wire clk_out
);

  // The kit has no two-input multiplexer cell, and an AO22 with the select and
  // its inverse takes its place. It needs no glitch protection because
  // test_mode is a static pin that changes only while the clocks are stopped.
  wire select_n;

  assign select_n = ~select;

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
