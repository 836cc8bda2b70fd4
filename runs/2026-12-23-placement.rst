=========================================
First placement on the designed floorplan
=========================================

Run place-12, at commit 28ba9bc, ``make gate check clock_trial`` on eight
threads (57 s from synthesis to the placement gate).

1 Cause and fix
===============

The first placements at 16 offsets missed line_clk by 43.9 ps (TNS -277.5
ps, 14 endpoints). The flow constraints then left ``test_mode`` and
``scan_en`` without an input delay, so repair spent its effort on paths of
-8.5 ns from the test ports into the SRAM clock pins, and the placement
gate counted 10,683 scan enable pins as unconstrained. Both test inputs now
count from ``scan_clk`` in the flow constraints, under the same bound of one
line_clk period, and the sign-off modes still hold them by case analysis.
The gate then passes and ``scan_en`` gets its own buffer tree.

2 Results
=========

The placed block meets every clock at the slow corner before the clock tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - line_clk
     - +38.9
     - 0
   * - host_clk
     - +266.0
     - 0
   * - ring_clk
     - +374.3
     - 0
   * - scan_clk
     - +305.0
     - 0

The worst line_clk path runs from the group register of a lock tracker
through the window select, the pattern XOR and the 16-bit partial count of
correlator stage 1::

   Startpoint: u_lane[4].u_lock.group_q[0]$_DFFE_PP_
   Endpoint: u_lane[4].u_correlator.partial_q[53]$_DFF_P_
                                 38.9   slack (MET)

The outline is 175.66 x 109.89 um of core (die 177.82 x 112.05 um), 1.60 to
1, at 54.00% starting utilization with scan flops and SRAMs, and 55% after
placement.

A trial clock tree on the placed block, with SLVT buffers and clock wires
estimated on M5, gives these insertion delays at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
     - Latest sink
   * - line_clk
     - 196 to 251
     - 55
     - lock tracker register
   * - host_clk
     - 205 to 275
     - 69
     - SRAM read clock pin

3 Not checked
=============

Hold, the fast corner, scan stitching, routing and extracted parasitics
were not run. The trial tree is not the built tree of the flow.
