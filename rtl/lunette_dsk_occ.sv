// =============================================================================
// lunette_dsk_occ.sv : on-chip clock controller of one fast domain
// =============================================================================

module lunette_dsk_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       shift_q;
  logic       trigger_q;
  logic       trigger_sync;
  logic       test_mode_sync;
  logic       idle;
  logic [1:0] pulse_count_q;
  logic       capture_enable_q;
  logic       gate_enable;
  logic       gated_pll_clk;
  logic       shift_select;

  // ---------------------------------------------------------------------------
  // Capture trigger
  // ---------------------------------------------------------------------------

  // One scan_clk cycle high at the first rising edge after scan_en falls
  always_ff @(posedge scan_clk) begin
    shift_q   <= test_mode & scan_en;
    trigger_q <= test_mode & ~scan_en & shift_q;
  end

  lunette_dsk_sync u_trigger_sync (
    .clk   (pll_clk),
    .rst_n (1'b1),
    .d     (trigger_q),
    .q     (trigger_sync)
  );

  // ---------------------------------------------------------------------------
  // Launch and capture pulses
  // ---------------------------------------------------------------------------

  assign idle = ~test_mode | scan_en;

  always_ff @(posedge pll_clk) begin
    if (idle) begin
      pulse_count_q    <= 2'd0;
      capture_enable_q <= 1'b0;
    end
    else begin
      case (pulse_count_q)
        2'd0:    pulse_count_q <= {1'b0, trigger_sync};
        2'd3:    pulse_count_q <= 2'd3;
        default: pulse_count_q <= pulse_count_q + 2'd1;
      endcase
      capture_enable_q <= (pulse_count_q == 2'd0 && trigger_sync) || pulse_count_q == 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock path
  // ---------------------------------------------------------------------------

  // The gate closes on the synchronized test_mode, so the latch never samples
  // an enable edge that is asynchronous to pll_clk when test mode is entered.
  // The raw test_mode term keeps the gate open, and the output known, in func.
  lunette_dsk_sync u_mode_sync (
    .clk   (pll_clk),
    .rst_n (1'b1),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  assign gate_enable = ~(test_mode & test_mode_sync) | capture_enable_q;

  // Test enable tied low: scan_en on it would run the PLL clock into the mux
  // during shift and cut a pulse at the switch to capture.
  lunette_dsk_clock_gate u_gate (
    .clk         (pll_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_pll_clk)
  );

  assign shift_select = test_mode & scan_en;

  lunette_dsk_clock_mux u_mux (
    .clk0    (gated_pll_clk),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_out)
  );

endmodule
