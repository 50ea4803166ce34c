// Static test clock mux wrapper

module txhm_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_select,
  output logic clk_out
);

  logic func_select;

  // select is static in each mode, so a plain AND-OR is glitch free
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_select),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_select),
    .Y  (clk_out)
  );

endmodule
