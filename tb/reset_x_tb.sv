// =============================================================================
// reset_x_tb.sv : unknown control outputs after the minimum resets
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real        LINE_PERIOD       = 0.8889;
  localparam real        HOST_PERIOD       = 1.0;
  localparam real        RING_PERIOD       = 4.0;
  localparam real        SCAN_PERIOD       = 10.0;

  localparam int         LINE_RESET_CYCLES = 16;
  localparam int         HOST_RESET_CYCLES = 16;
  localparam int         RING_RESET_CYCLES = 8;

  localparam real        START_RUN_NS      = 1200.0;
  localparam real        RESET_RUN_NS      = 400.0;
  localparam real        WATCHDOG_NS       = 20000.0;
  localparam int         ERROR_LIMIT       = 20;
  localparam logic [3:0] NODE              = 4'h5;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         line_clk       = 1'b0;
  logic         host_clk       = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         scan_clk       = 1'b0;
  logic         line_rst_n     = 1'b0;
  logic         host_rst_n     = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic [511:0] line_data      = 'x;
  logic [7:0]   line_valid     = 'x;
  wire  [511:0] host_data;
  wire          host_valid;
  wire  [7:0]   host_lock;
  logic         ring_in_valid  = 1'bx;
  logic [47:0]  ring_in_data   = 'x;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic [3:0]   ring_node_id   = NODE;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = 'x;
  wire  [15:0]  scan_out;

  lunette_dsk dut (
    .line_clk       (line_clk),
    .host_clk       (host_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .line_rst_n     (line_rst_n),
    .host_rst_n     (host_rst_n),
    .ring_rst_n     (ring_rst_n),
    .line_data      (line_data),
    .line_valid     (line_valid),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_lock      (host_lock),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic run_clock(ref logic clock, input real period, input real start);
    realtime next_edge;
    next_edge = start;
    forever begin
      #(next_edge - $realtime) clock = ~clock;
      next_edge = next_edge + period / 2.0;
    end
  endtask

  initial run_clock(line_clk, LINE_PERIOD, 0.137);
  initial run_clock(host_clk, HOST_PERIOD, 0.311);
  initial run_clock(ring_clk, RING_PERIOD, 0.529);
  initial run_clock(scan_clk, SCAN_PERIOD, 1.703);

  // ===========================================================================
  // Run state
  // ===========================================================================

  int failures     = 0;
  bit host_checked = 1'b0;
  bit ring_checked = 1'b0;
  bit line_busy    = 1'b1;
  bit ring_busy    = 1'b1;
  int host_samples = 0;
  int ring_samples = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= ERROR_LIMIT)
      $error("%0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Output checks
  // ===========================================================================

  // Outputs are sampled at the falling edge, half a cycle after they change
  always @(negedge host_clk) begin
    if (host_checked) begin
      host_samples++;
      if ($isunknown(host_valid))
        fail($sformatf("host_valid is %b", host_valid));
      if ($isunknown(host_lock))
        fail($sformatf("host_lock is %b", host_lock));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Inputs are unknown in every cycle that a reset ignores
  function automatic logic [511:0] random_words();
    for (int lane = 0; lane < 8; lane++)
      random_words[64*lane +: 64] = {$urandom, $urandom};
  endfunction

  function automatic logic [47:0] random_flit();
    return {1'b0, 1'b0, 2'b00, ($urandom % 3 == 0) ? NODE + 4'd1 : NODE,
            ($urandom % 2) ? 8'h08 : 8'h00, $urandom};
  endfunction

  always @(posedge line_clk) begin
    line_valid <= line_busy ? 'x : ($urandom % 8 != 0) ? 8'hFF : 8'h00;
    line_data  <= line_busy ? 'x : random_words();
  end

  // Reads of this node and flits for others
  always @(posedge ring_clk) begin
    ring_in_valid <= ring_busy ? 1'bx : 1'($urandom % 2);
    ring_in_data  <= ring_busy ? 'x : random_flit();
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic line_reset();
    line_busy = 1'b1;
    if (line_rst_n) begin
      @(negedge line_clk);
      line_rst_n = 1'b0;
    end
    repeat (LINE_RESET_CYCLES) @(posedge line_clk);
    @(negedge line_clk);
    line_rst_n = 1'b1;
    line_busy  = 1'b0;
    line_valid = 8'hFF;
    line_data  = random_words();
  endtask

  task automatic host_reset();
    if (host_rst_n) begin
      @(negedge host_clk);
      host_rst_n = 1'b0;
    end
    repeat (HOST_RESET_CYCLES) @(posedge host_clk);
    @(negedge host_clk);
    host_checked = 1'b1;
    host_rst_n   = 1'b1;
  endtask

  task automatic ring_reset();
    ring_busy = 1'b1;
    if (ring_rst_n) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
    end
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checked  = 1'b1;
    ring_rst_n    = 1'b1;
    ring_busy     = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data  = random_flit();
  endtask

  initial begin
    $display("reset_x_tb: resets of %0d line, %0d host and %0d ring cycles from unknown registers",
             LINE_RESET_CYCLES, HOST_RESET_CYCLES, RING_RESET_CYCLES);

    // All three from the start, each for its minimum
    fork
      line_reset();
      host_reset();
      ring_reset();
    join
    #(START_RUN_NS);

    // Each alone, with the others running
    line_reset();
    #(RESET_RUN_NS);
    host_reset();
    #(RESET_RUN_NS);
    ring_reset();
    #(RESET_RUN_NS);

    // ========================================================================
    // Result
    // ========================================================================

    $display("reset_x_tb: %0d host_clk and %0d ring_clk samples checked", host_samples, ring_samples);
    if (host_samples == 0 || ring_samples == 0)
      fail("no samples were checked");
    if (failures == 0) begin
      $display("reset_x_tb: PASS");
      $finish;
    end
    $fatal(1, "reset_x_tb: FAIL, %0d errors", failures);
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "reset_x_tb: FAIL, time-out at %0.1f ns", $realtime);
  end

endmodule
