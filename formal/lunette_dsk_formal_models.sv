// =============================================================================
// lunette_dsk_formal_models.sv : clocks, late arrival and kit cells
// =============================================================================

// Line and host clocks on the global clock. Each toggles at free steps. A
// nonzero limit caps the rising edges of one clock between two rising edges
// of the other, which bounds the frequency ratio. Zero leaves it free.
module lunette_dsk_formal_clocks (
  input  [2:0] line_edges_per_host,
  input  [2:0] host_edges_per_line,
  output       line_clk,
  output       host_clk,
  output [2:0] line_run,
  output [2:0] host_run
);

  wire       line_toggle = $anyseq;
  wire       host_toggle = $anyseq;

  reg        line_q;
  reg        host_q;
  reg  [2:0] line_run_q = 3'd0;
  reg  [2:0] host_run_q = 3'd0;

  wire       line_rise = line_toggle & ~line_q &
                         (line_edges_per_host == 3'd0 || line_run_q != line_edges_per_host);
  wire       host_rise = host_toggle & ~host_q &
                         (host_edges_per_line == 3'd0 || host_run_q != host_edges_per_line);

  always @($global_clock) begin
    line_q     <= line_rise | (line_q & ~line_toggle);
    host_q     <= host_rise | (host_q & ~host_toggle);
    line_run_q <= host_rise ? {2'b0, line_rise} : line_run_q + {2'b0, line_rise};
    host_run_q <= line_rise ? {2'b0, host_rise} : host_run_q + {2'b0, host_rise};
  end

  assign line_clk = line_q;
  assign host_clk = host_q;
  assign line_run = line_run_q;
  assign host_run = host_run_q;

endmodule

// =============================================================================
// Late arrival
// =============================================================================

// Placed in front of the first flop of a synchronizer. A change of d that the
// destination clock has not yet sampled may be missed by that edge and is then
// taken at the next one. For a level the late value is the old level.
module lunette_dsk_late_level (
  input  clk,
  input  d,
  output arrived,
  output pending
);

  wire late = $anyseq;

  reg  previous_q;
  reg  pending_q;
  reg  clk_q;

  wire sampled = clk & ~clk_q;
  assign pending = (d != previous_q) | (pending_q & ~sampled);

  always @($global_clock) begin
    previous_q <= d;
    pending_q  <= pending;
    clk_q      <= clk;
  end

  assign arrived = d ^ (pending & late);

endmodule

// For a Gray pointer each bit may be late on its own. A late bit takes its
// value from before the latest change of the pointer, so the first flop holds
// the old or the new code of one step, as a bus whose bits are skewed by less
// than one source cycle does. After a step the old code is the one before it.
// After a clear it is left free, which covers any value the pointer had.
//
// The module also counts the far edges since the latest clear of the pointer
// or reset of the far synchronizer. The first flop may hold an old value until
// the second such edge and the second flop until the third. A second count
// starts only at a clear that changes the pointer, and gives the steps in
// which an old value that differs from the new one may still be seen. A third
// counts the far edges since the far reset alone.
module lunette_dsk_late_gray (
  input        near_clk,
  input        clear,
  input        far_clk,
  input        far_reset_n,
  input  [7:0] d,
  output [7:0] arrived,
  output       pending,
  output       stepped,
  output [1:0] edges,
  output       stale,
  output [1:0] value_edges,
  output       value_stale,
  output [1:0] reset_edges
);

  function [7:0] to_binary(input [7:0] code);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        to_binary[bit_index] = ^(code >> bit_index);
      end
    end
  endfunction

  function [7:0] to_gray(input [7:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  wire [7:0] late        = $anyseq;
  wire [7:0] clear_prior = $anyseq;

  reg  [7:0] previous_q;
  reg        stepped_q;
  reg        pending_q;
  reg        near_q;
  reg        clear_q;
  reg        far_q;
  reg        far_reset_n_q;
  reg  [1:0] edges_q;
  reg  [1:0] value_edges_q;
  reg  [1:0] reset_edges_q;

  // Late arrival
  wire       moved   = d != previous_q;
  wire       forward = d == to_gray(to_binary(previous_q) + 8'd1);
  wire       far_edge = far_clk & ~far_q;
  wire [7:0] prior   = stepped ? to_gray(to_binary(d) - 8'd1) : clear_prior;

  assign stepped = moved ? forward : stepped_q;
  assign pending = moved | (pending_q & ~far_edge);
  assign arrived = pending ? (late & prior) | (~late & d) : d;

  // Far edges since a clear or a far reset
  wire       cleared = (near_clk & ~near_q & clear_q) | (far_edge & ~far_reset_n_q);
  wire       counted = far_edge & (edges_q != 2'd3);

  assign edges = cleared ? 2'd0 : edges_q + {1'b0, counted};
  assign stale = edges != 2'd3;

  // Far edges since a clear that changed the pointer or a far reset
  wire       value_cleared = (moved & ~forward) | (far_edge & ~far_reset_n_q);
  wire       value_counted = far_edge & (value_edges_q != 2'd3);
  assign value_edges       = value_cleared ? 2'd0 : value_edges_q + {1'b0, value_counted};

  assign value_stale = value_edges != 2'd3;

  // Far edges since a far reset
  wire       reset_cleared = far_edge & ~far_reset_n_q;
  wire       reset_counted = far_edge & (reset_edges_q != 2'd3);
  assign reset_edges       = reset_cleared ? 2'd0 : reset_edges_q + {1'b0, reset_counted};

  always @($global_clock) begin
    previous_q    <= d;
    stepped_q     <= stepped;
    pending_q     <= pending;
    near_q        <= near_clk;
    clear_q       <= clear;
    far_q         <= far_clk;
    far_reset_n_q <= far_reset_n;
    edges_q       <= edges;
    value_edges_q <= value_edges;
    reset_edges_q <= reset_edges;
  end

endmodule

// =============================================================================
// Kit cells
// =============================================================================

// Clock gate of the correlator stages, for proofs on the global clock. The
// latch is transparent while the clock is low.
module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_q;

  always @* begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
