// =============================================================================
// occ_gate_tb.sv : gate-level check of one clock controller
// =============================================================================

`timescale 1ns / 1ps

module occ_gate_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  CONTROLLERS     = 2;
  localparam real SCAN_PERIOD     = 10.0;
  localparam int  ROUNDS          = 6;
  localparam int  CAPTURES        = 8;
  localparam int  ENTRY_CYCLES    = 3;
  localparam int  CAPTURE_CYCLES  = 8;
  localparam int  CAPTURE_PULSES  = 2;
  localparam int  ERROR_LIMIT     = 20;
  localparam real WATCHDOG_NS     = 20000.0;

  // Tester phases
  localparam int  SETTLE          = 0;
  localparam int  FUNC            = 1;
  localparam int  ENTRY           = 2;
  localparam int  SHIFT           = 3;
  localparam int  CAPTURE         = 4;
  localparam int  EXIT            = 5;

  real   period     [CONTROLLERS] = '{0.8889, 1.0};
  real   start      [CONTROLLERS] = '{0.1234, 0.3711};
  string name       [CONTROLLERS] = '{"u_line_occ", "u_host_occ"};
  string phase_name [EXIT+1]      = '{"settle", "func", "entry", "shift", "capture", "exit"};

  // ===========================================================================
  // Controllers
  // ===========================================================================

  logic [CONTROLLERS-1:0] pll_clk   = '0;
  wire  [CONTROLLERS-1:0] clk_out;
  logic                   scan_clk  = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en   = 1'b0;

`ifdef WHOLE_BLOCK

  // Both controllers inside the block, seen at their mux cells by the names
  // that the flat netlist gives them
  lunette_dsk dut (
    .line_clk       (pll_clk[0]),
    .host_clk       (pll_clk[1]),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .line_rst_n     (1'b0),
    .host_rst_n     (1'b0),
    .ring_rst_n     (1'b0),
    .line_data      ('0),
    .line_valid     ('0),
    .host_data      (),
    .host_valid     (),
    .host_lock      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   ('0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       ()
  );

  assign clk_out[0] = dut.\u_line_occ.u_mux.u_select .Y;
  assign clk_out[1] = dut.\u_host_occ.u_mux.u_select .Y;

`else

  lunette_dsk_occ u_line_occ (
    .pll_clk   (pll_clk[0]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out[0])
  );

  lunette_dsk_occ u_host_occ (
    .pll_clk   (pll_clk[1]),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out[1])
  );

`endif

  // ===========================================================================
  // Clocks
  // ===========================================================================

  realtime scan_delay = 0.0;

  for (genvar index = 0; index < CONTROLLERS; index++) begin : g_pll
    initial begin
      realtime next_edge;
      next_edge = start[index];
      forever begin
        #(next_edge - $realtime) pll_clk[index] = ~pll_clk[index];
        next_edge = next_edge + period[index] / 2.0;
      end
    end
  end

  // A pause of scan_clk in func moves it against both PLL clocks
  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      if (scan_delay > 0.0) begin
        #(scan_delay);
        scan_delay = 0.0;
      end
    end
  end

  // ===========================================================================
  // Run state
  // ===========================================================================

  // Edges are placed on a 1 ps grid, so a line half period is 444 or 445 ps.
  // Cell delays widen the margin that a pulse width may take (+tolerance_ns).
  real     tolerance     = 0.0015;
  int      failures      = 0;
  int      phase         = SETTLE;
  int      phase_serial  = 0;
  realtime phase_time    = 0.0;
  realtime trigger_time  = -1.0;
  int      scan_rises    = 0;
  int      captures_seen = 0;

  int      functional_count [CONTROLLERS];
  int      scan_count       [CONTROLLERS];
  int      pll_rises        [CONTROLLERS];
  int      capture_pulses   [CONTROLLERS];
  realtime last_rise        [CONTROLLERS];
  realtime last_fall        [CONTROLLERS];
  realtime first_pulse      [CONTROLLERS];
  int      rise_serial      [CONTROLLERS];
  int      rise_phase       [CONTROLLERS];

  function automatic void fail(input string message);
    failures++;
    if (failures <= ERROR_LIMIT)
      $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit near(input real value, input real target);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // ===========================================================================
  // Phase checks
  // ===========================================================================

  function automatic void close_phase();
    for (int index = 0; index < CONTROLLERS; index++) begin
      case (phase)
        FUNC: begin
          if (functional_count[index] < pll_rises[index] - 2)
            fail($sformatf("%s: %0d pulses for %0d clock cycles in func", name[index],
                           functional_count[index], pll_rises[index]));
          if (scan_count[index] != 0)
            fail($sformatf("%s: %0d scan_clk pulses in func", name[index], scan_count[index]));
        end
        ENTRY: begin
          if (functional_count[index] > ENTRY_CYCLES)
            fail($sformatf("%s: %0d pulses after test_mode rose", name[index], functional_count[index]));
          if (scan_count[index] != 0)
            fail($sformatf("%s: scan_clk pulses before shift", name[index]));
        end
        SHIFT: begin
          if (functional_count[index] != 0)
            fail($sformatf("%s: %0d functional pulses in shift", name[index], functional_count[index]));
          if (scan_count[index] != scan_rises)
            fail($sformatf("%s: %0d scan_clk pulses for %0d scan_clk cycles in shift", name[index],
                           scan_count[index], scan_rises));
        end
        CAPTURE: begin
          capture_pulses[index] += functional_count[index];
          if (functional_count[index] != CAPTURE_PULSES)
            fail($sformatf("%s: %0d functional pulses in capture %0d", name[index],
                           functional_count[index], captures_seen));
          if (scan_count[index] != 0)
            fail($sformatf("%s: scan_clk pulses in capture", name[index]));
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void enter_phase(input int next);
    close_phase();
    if (phase == CAPTURE)
      captures_seen++;
    phase        = next;
    phase_serial = phase_serial + 1;
    phase_time   = $realtime;
    scan_rises   = 0;
    for (int index = 0; index < CONTROLLERS; index++) begin
      functional_count[index] = 0;
      scan_count[index]       = 0;
      pll_rises[index]        = 0;
      first_pulse[index]      = -1.0;
    end
  endfunction

  always @(posedge scan_clk) begin
    scan_rises++;
    if (phase == CAPTURE && trigger_time < phase_time)
      trigger_time = $realtime;
  end

  // ===========================================================================
  // Pulse monitors
  // ===========================================================================

  for (genvar index = 0; index < CONTROLLERS; index++) begin : g_monitor

    always @(posedge pll_clk[index])
      pll_rises[index]++;

    always @(clk_out[index])
      if (phase != SETTLE && phase != EXIT && $isunknown(clk_out[index]))
        fail($sformatf("%s: output unknown in %s", name[index], phase_name[phase]));

    always @(posedge clk_out[index]) begin
      if (phase != SETTLE && phase != EXIT && clk_out[index] === 1'b1) begin
        if ($realtime - last_fall[index] < period[index] / 2.0 - tolerance)
          fail($sformatf("%s: glitch, low for %0.4f ns in %s", name[index],
                         $realtime - last_fall[index], phase_name[phase]));
        if (phase == ENTRY && $realtime > phase_time + ENTRY_CYCLES * period[index])
          fail($sformatf("%s: pulse %0.3f ns after test_mode rose", name[index], $realtime - phase_time));
        if (phase == CAPTURE) begin
          if (trigger_time < phase_time)
            fail($sformatf("%s: pulse before the capture trigger", name[index]));
          else if ($realtime > trigger_time + CAPTURE_CYCLES * period[index])
            fail($sformatf("%s: pulse %0.3f ns after the capture trigger", name[index],
                           $realtime - trigger_time));
          if (first_pulse[index] < 0.0)
            first_pulse[index] = $realtime;
          else if (!near($realtime - first_pulse[index], period[index]))
            fail($sformatf("%s: capture pulses %0.4f ns apart", name[index], $realtime - first_pulse[index]));
        end
      end
      last_rise[index]   = $realtime;
      rise_serial[index] = phase_serial;
      rise_phase[index]  = phase;
    end

    // A pulse is counted in the phase in which it rose, if that phase is still open
    always @(negedge clk_out[index]) begin
      realtime width;
      width = $realtime - last_rise[index];
      if (rise_phase[index] != SETTLE && rise_phase[index] != EXIT && phase != EXIT && clk_out[index] === 1'b0) begin
        if (near(width, period[index] / 2.0)) begin
          if (rise_serial[index] == phase_serial)
            functional_count[index]++;
          if (rise_phase[index] == SHIFT)
            fail($sformatf("%s: functional pulse in shift", name[index]));
        end
        else if (near(width, SCAN_PERIOD / 2.0)) begin
          if (rise_serial[index] == phase_serial)
            scan_count[index]++;
          if (rise_phase[index] != SHIFT)
            fail($sformatf("%s: scan_clk pulse in %s", name[index], phase_name[rise_phase[index]]));
        end
        else
          fail($sformatf("%s: glitch, high for %0.4f ns in %s", name[index], width,
                         phase_name[rise_phase[index]]));
      end
      last_fall[index] = $realtime;
    end

  end

  // ===========================================================================
  // Tester
  // ===========================================================================

  // scan_en and the end of test mode move only while scan_clk is low
  task automatic scan_low(input real offset);
    @(negedge scan_clk);
    #(offset);
  endtask

  task automatic capture(input int index, input bit last);
    scan_low(0.6 + 0.9 * (index % 4));
    scan_en = 1'b0;
    enter_phase(CAPTURE);
    @(posedge scan_clk);
    repeat (1 + index % 2) @(posedge scan_clk);
    scan_low(0.4 + 0.7 * (index % 3));
    if (last) begin
      test_mode = 1'b0;
      enter_phase(EXIT);
    end
    else begin
      scan_en = 1'b1;
      enter_phase(SHIFT);
    end
  endtask

  task automatic run_round(input int round);
    enter_phase(FUNC);
    scan_delay = 0.413 + 1.371 * round;
    repeat (6) @(posedge scan_clk);

    // Entry to test mode at an arbitrary phase of both PLL clocks
    #(0.2 + 0.731 * round);
    test_mode = 1'b1;
    enter_phase(ENTRY);
    #(SCAN_PERIOD);
    scan_low(1.0 + 0.5 * round);
    scan_en = 1'b1;
    enter_phase(SHIFT);

    for (int index = 0; index < CAPTURES; index++) begin
      repeat (2 + index % 3) @(posedge scan_clk);
      capture(index, index == CAPTURES - 1);
    end

    // Leaving test mode is not glitch-free, so the exit is not checked
    #(5.0);
    for (int index = 0; index < CONTROLLERS; index++)
      last_fall[index] = $realtime - SCAN_PERIOD;
  endtask

  initial begin
    if ($value$plusargs("tolerance_ns=%f", tolerance))
      $display("occ_gate_tb: pulse widths within %0.4f ns", tolerance);
    for (int index = 0; index < CONTROLLERS; index++) begin
      last_rise[index]      = 0.0;
      last_fall[index]      = 0.0;
      rise_serial[index]    = 0;
      rise_phase[index]     = SETTLE;
      capture_pulses[index] = 0;
    end
    #(3.0 * SCAN_PERIOD);
    for (int index = 0; index < CONTROLLERS; index++)
      if ($isunknown(clk_out[index]))
        fail($sformatf("%s: output unknown after %0.1f ns in func", name[index], $realtime));

    for (int round = 0; round < ROUNDS; round++)
      run_round(round);
    enter_phase(FUNC);
    repeat (4) @(posedge scan_clk);
    enter_phase(FUNC);

    // ========================================================================
    // Result
    // ========================================================================

    for (int index = 0; index < CONTROLLERS; index++)
      $display("%s: %0d captures, %0d functional pulses in them", name[index], captures_seen,
               capture_pulses[index]);
    if (captures_seen != ROUNDS * CAPTURES)
      fail($sformatf("%0d captures run, %0d planned", captures_seen, ROUNDS * CAPTURES));
    if (failures == 0) begin
      $display("occ_gate_tb: PASS");
      $finish;
    end
    $fatal(1, "occ_gate_tb: FAIL, %0d errors", failures);
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "occ_gate_tb: FAIL, time-out at %0.1f ns", $realtime);
  end

endmodule
