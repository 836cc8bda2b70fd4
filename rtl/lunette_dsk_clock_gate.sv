// =============================================================================
// lunette_dsk_clock_gate.sv : integrated clock gate wrapper
// =============================================================================

module lunette_dsk_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Clock paths are built in SLVT
  ICGx1_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
