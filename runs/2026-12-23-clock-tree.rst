=====================================
Scan chains, clock trees and repair
=====================================

Run cts-1, on the inputs of commit 307db33 with the new stage scripts
uncommitted (``flow/stitch.tcl``, ``flow/cts.tcl``, ``flow/corners.tcl``,
``flow/sram_clocks.tcl``, ``flow/reports.tcl``, and the Makefile and
``tools/tools.mk``), ``make cts`` on eight threads (4 s for the stitch, 50 s
for the trees and repair).

1 Cause and fix
===============

The stitch splits the 9,703 scan flops by the functional clock that reaches
each of them: 7,461 on line_clk, 1,908 on host_clk and 334 on ring_clk. By
largest remainder that gives 12, 3 and 1 chains of 621 to 636 flops, in
every chain of one domain. Each chain is cut by location and run as a
serpentine through strips of its flops. Chain 12 ended on a synchronizer's
second stage, and none ended on a first stage. The scan flops invert, so
each chain inverts once for each flop.

Stitching loaded every flop output with a scan input, and placed timing on
line_clk fell from +38.9 to -35.2 ps. The repair after the tree took it
back to +15.9 ps. The tree builder, with SLVT buffers, clock wires
estimated on M5 and a skew bound of 40 ps, balanced each tree within 8 ps
of its own estimate. Hold repair at both corners with a 10 ps margin added
2,863 buffers, most of them on scan paths between neighbouring flops.

Two groups of paths fail in the flow constraints alone, and repair sets
them apart:

- ``scan_en`` to ``scan_out`` through the new AND gates, under the bound of
  888.9 ps from ``scan_en`` to every clock, against an output delay of
  4,000 ps (-3,670 ps on 16 endpoints).
- ``test_mode`` into the select pins of the three clock multiplexers, as a
  clock gating hold check on ``scan_clk`` (-4,907 ps on 3 endpoints).

The sign-off modes hold both test inputs by case analysis, so neither path
is timed there. The flow constraints need an exception for each.

2 Results
=========

Slacks after repair, on estimated wires, are given below by corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow
     - line_clk
     - +15.9
     - +24.5
   * - slow
     - host_clk
     - +208.7
     - +36.5
   * - slow
     - ring_clk
     - +234.9
     - +51.6
   * - fast
     - line_clk
     - +291.8
     - +7.6
   * - fast
     - host_clk
     - +381.2
     - +11.9

At the slow corner the line tree reached its registers in 208 to 262 ps
(54 ps apart, derates included) and the host tree in 206 to 280 ps (74 ps),
with an SRAM read clock pin last. The cells were 59,442 instances, 6.5% of
them SLVT.

3 Not checked
=============

The shift through the chains was not simulated. The latency report mixed
the two corners in this run, and the figures above come from a second
session at each corner alone.
