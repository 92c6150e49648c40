// Test clock mux for the configuration domain

module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Keep the mux as named kit cells, so the SDC can find its output pin.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (test_mode),
    .A2 (test_clk),
    .B1 (test_mode_n),
    .B2 (func_clk),
    .Y  (clk_out)
  );

endmodule
