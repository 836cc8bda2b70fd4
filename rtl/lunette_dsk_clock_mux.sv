// =============================================================================
// lunette_dsk_clock_mux.sv : two-input clock multiplexer
// =============================================================================

module lunette_dsk_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells keep the AND-OR form through synthesis, so a select change
  // while both clocks are low cannot glitch the output.
  INVx1_ASAP7_75t_SL u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
