// Two-input clock multiplexer built from kit cells, so the clock path is fixed.
module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,     // 1 selects clk_1
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // The kit has no MUX2, so an AND-OR cell selects.
  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
