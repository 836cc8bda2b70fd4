==========================================
SRAM pin access and the first routed block
==========================================

Runs route-1 to route-3 on the inputs of commit 307db33, and route-4 on
98052c5, which adds only the project's own check scripts. These files were
uncommitted in all four: the Makefile,
``tools/tools.mk``, ``tools/README.rst``, ``flow/floorplan.tcl``,
``flow/clock_trial.tcl``, ``signoff/lunette_dsk.toml`` and the new stage
scripts ``flow/stitch.tcl``, ``cts.tcl``, ``global_route.tcl``,
``route.tcl``, ``routing.tcl``, ``final.tcl``, ``corners.tcl``,
``sram_clocks.tcl``, ``reports.tcl``, ``routed_picture.tcl`` and
``gds.py``. Each ran ``make layout`` on eight threads. From the floorplan
to the GDS takes about seven minutes, of which detailed routing takes one.

1 Cause and fix
===============

Every SRAM pin is a 24 x 24 nm square on M4 at the west edge of the macro,
every third M4 track, with the macro's own M4 supply bars starting 48 nm
inside the edge. In route-1 the router stopped before routing, with
no way into 630 pins of three north macros. The north
row sat 12 nm off the M4 track grid, and only the first of its macros had
an M5 track through its pin column. The floorplan now moves the north row
down onto the M4 grid, still 0.186 um from the core's north edge.

Route-2 then ended with 1,543 violations, 1,504 of them within 0.6 um of
the west edges of the macros in the first two columns (M4 spacing and
shorts to VDD and VSS). In those two columns an M5 track crossed the pin
column, so the router dropped vias onto the pins beside the supply bars.
The columns that had no such track were nearly clean. Every macro now moves
west until the nearest M5 tracks lie a quarter pitch outside the pin
column.

Route-3 left 3 violations on one net, at the pin ``rdata_out[2]`` of lane
6's SRAM: two M4 spacing markers, one of them to VDD at (140.520, 77.544)
um, and one end-of-line spacing marker. That pin lies 24 nm below a VDD bar. The router reached it by a via from M5
just west of the edge and stretched the short M4 stub east for minimum area
into the bar. Routing the net again left the same knot, and routing the
SRAM nets first moved it to lane 2's SRAM. The global route stage now
closes M5 by an obstruction over each pin column, one track on either side,
so every pin is reached on M4 from the west, and route-4 ends without a
violation.

The sign-off's timing checks on route-3 failed on two counts:

- ``electrical``: 43 ports met logic with no buffer between
  (``line_valid[0]`` and more). The tree stage now starts with
  ``buffer_ports`` on every input and output.
- ``slack``: hold at the fast corner from ``ring_in_data[5]`` to the ring
  node's registers, by 1.4 ps in shift and 4.4 ps in capture (9 endpoints).
  The flow's own extracted timing had this path at -3.5 ps against +10 ps
  on global routes, so the hold margin of the global route repair is now
  15 ps.

2 Results
=========

The table gives the worst slack over the clocks at each run's last stage,
slow corner for setup and fast corner for hold. Overflow counts gcell
edges over the adjusted capacity, all of which still had free tracks, and
the congestion report places them at the mouths of the north SRAM channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
   * - route-1
     - +56.8 line (global route)
     - +10.0 line
     - 3
     - stopped, 630 pins without access
   * - route-2
     - +79.4 line (global route)
     - +9.8 line
     - 4
     - 1,543
   * - route-3
     - +82.0 line (extracted)
     - +7.8 ring
     - 7
     - 3
   * - route-4
     - +91.5 line (extracted)
     - +12.4 line
     - 7
     - 0

On route-4 with extracted parasitics, setup is +91.5 ps on line_clk and
+204.2 ps on host_clk at the slow corner, and hold is +12.4 ps on line_clk
and +14.7 ps on host_clk at the fast corner. The line tree reaches its
registers in 191 to 243 ps at the slow corner and the host tree in 191 to
256 ps, with an SRAM read clock pin last (52 and 65 ps apart, derates
included). The block holds 60,974 instances without fill, 14.7% of them
SLVT, in 11,197 um2 of cell and SRAM area (58%).

The sign-off's own runs on route-4 (``--only slack,electrical,clocks`` and
``--only routing,placement,macros,grid``) passed slack (54 of 54 items),
electrical, clocks (27 of 27), routing, placement, macros and grid. The
clocks check took an hour, most of it in the audit of the port registers
at each mode and corner. Its worst slacks are given
below by mode, with extracted parasitics and 5% derates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - func
     - +98.9
     - +36.1
     - +306.6
     - +13.3
   * - shift
     - +479.7
     - +36.1
     - +639.0
     - +10.8
   * - capture
     - +98.9
     - +36.1
     - +306.6
     - +12.7

The project's clock report gives, in func and capture at the slow corner,
261.9 ps of insertion on line_clk and 255.8 ps on host_clk, with 35.7 and
31.3 ps of skew (70.3 and 64.7 ps with the derates). The SLVT check counts
15.7% of the instances without taps and fill, and the scan shift
simulation passes on all 16 chains.

The flow constraints still fail two groups of paths that the sign-off
modes do not time, as the clock tree record describes: ``scan_en`` to
``scan_out`` (16 endpoints) and ``test_mode`` into the clock multiplexer
selects (3 endpoints).

3 Not checked
=============

The sign-off's drc, lvs, antenna, ir and power checks did not run on these
layouts.
