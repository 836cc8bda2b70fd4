=====================
Lunette-DSK run table
=====================

Each row is one run of the flow that decided something. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and the specification's setup
uncertainty, on estimated wires. The worst figure over the clocks is given,
with the clock. Hold, overflow and DRC count are blank until the stage that
measures them has run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 12 10 8 8 6 10 10

   * - Run
     - Commit
     - Stage
     - Offsets
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - sizing-8
     - d9e5817
     - placement
     - 8
     - +63.4 line
     - 0
     -
     -
     -
     - 8,577
   * - sizing-9
     - d9e5817
     - placement
     - 9
     - +48.8 line
     - 0
     -
     -
     -
     - 8,946
   * - sizing-10
     - d9e5817
     - placement
     - 10
     - +51.3 line
     - 0
     -
     -
     -
     - 9,198
   * - sizing-12
     - d9e5817
     - placement
     - 12
     - +41.1 line
     - 0
     -
     -
     -
     - 9,667
   * - sizing-16
     - d9e5817
     - placement
     - 16
     - +56.7 line
     - 0
     -
     -
     -
     - 10,719
   * - place-12
     - 28ba9bc
     - placement
     - 12
     - +38.9 line
     - 0
     -
     -
     -
     - 9,668
   * - cts-1
     - 307db33
     - clock tree
     - 12
     - +15.9 line
     - 0
     - +7.6 line
     - -
     - -
     - 11,036
   * - route-1
     - 307db33
     - global route
     - 12
     - +56.8 line
     - 0
     - +10.0 line
     - 3
     - stopped
     - 11,114
   * - route-2
     - 307db33
     - detailed route
     - 12
     - +79.4 line
     - 0
     - +9.8 line
     - 4
     - 1,543
     - -
   * - route-3
     - 307db33
     - extracted
     - 12
     - +82.0 line
     - 0
     - +7.8 ring
     - 7
     - 3
     - 11,122
   * - route-4
     - 98052c5
     - sign-off timing
     - 12
     - +98.9 func
     - 0
     - +10.8 shift
     - 7
     - 0
     - 11,197
   * - full-1
     - 8f02ffc
     - whole sign-off
     - 12
     - +98.9 func
     - 0
     - +10.8 shift
     - 7
     - 0
     - 11,197
   * - ir-5
     - 839e840
     - global route
     - 12
     - +72.0 line
     - 0
     - +13.6 line
     - 5
     - -
     - 11,232
   * - grid-1
     - 839e840
     - routed, drop
     - 12
     - +73.1 line
     - 0
     - +12.9 line
     - 5
     - 0
     - 11,237
   * - full-2
     - 4a1e642
     - whole sign-off
     - 12
     - +24.1
     - 0
     - +13.6
     - 5
     - 0
     - 8,801
   * - full-3
     - 123a4b5
     - whole sign-off
     - 12
     - +31.0
     - 0
     - +12.9
     - 20
     - 0
     - 8,807
   * - full-4
     - 178fabc
     - whole sign-off
     - 12
     - +31.0
     - 0
     - +12.9
     - 20
     - 0
     - 8,807
   * - release-1
     - 8aaa348
     - whole sign-off, release
     - 12
     - +31.0
     - 0
     - +12.9
     - 20
     - 0
     - 8,807
   * - rerun-1
     - bc497ed
     - whole sign-off, release
     - 12
     - +31.0
     - 0
     - +12.9
     - 20
     - 0
     - 8,807
   * - eco1-full-2
     - 66a2075
     - ECO, whole sign-off, record
     - 12
     - +31.0
     - 0
     - +12.9
     -
     - 0
     - 8,808
   * - release-1.1
     - 1a6e98f
     - ECO, whole sign-off, release
     - 12
     - +31.0
     - 0
     - +12.9
     -
     - 0
     - 8,808
   * - eco2-2
     - 7635ad5
     - ECO 1.2, final (flow timing)
     - 12
     - +20.4 host
     - 0
     - +12.9
     -
     - 0
     - 8,813
   * - trial-1.2
     - 7635ad5
     - ECO 1.2, whole sign-off
     - 12
     - +26.0
     - 0
     - +12.8
     -
     - 0
     - 8,813
   * - record-1.2
     - 1b5d64b
     - ECO 1.2, whole sign-off, record
     - 12
     - +26.0
     - 0
     - +12.8
     -
     - 0
     - 8,813
   * - release-1.2
     - 8b020db
     - ECO 1.2, whole sign-off, release
     - 12
     - +26.0
     - 0
     - +12.8
     -
     - 0
     - 8,813
   * - power-1.2
     - 8b020db
     - ECO 1.2 rebuilt, power check alone
     - 12
     -
     -
     -
     -
     -
     -
   * - base-2.0
     - d74a4ee
     - main flow, whole sign-off
     - 12
     - +29.2
     - 0
     - +6.2
     -
     - 0
     - 8,837
   * - trial-2.0
     - 9741b26
     - main flow, slack, clocks and own checks
     - 12
     - +25.7
     - 0
     - +13.5
     -
     -
     -
   * - power-2.0
     - 9741b26
     - main flow, power check alone
     - 12
     -
     -
     -
     -
     -
     -
   * - record-2.0
     - 53aa272
     - main flow, whole sign-off, record
     - 12
     - +25.7
     - 0
     - +13.5
     -
     - 0
     - 9,045
   * - release-2.0
     - ae1d75c
     - main flow, whole sign-off, release
     - 12
     - +25.7
     - 0
     - +13.5
     -
     - 0
     - 9,045
   * - clear-reset-flow
     - b879f25
     - main flow to the final stage, no sign-off timing
     - 12
     - +13.4 line
     - 0
     - +13.8
     -
     -
     -
   * - record-2.1a
     - 100b140
     - main flow, sign-off stopped after mutants
     - 12
     -
     -
     -
     -
     -
     -
   * - record-2.1
     - 56e7206
     - main flow, whole sign-off (FAIL: port skew)
     - 12
     - +28.0
     - 0
     - +1.0
     -
     - 0
     - 9,098
   * - record-2.1b
     - 60a5d3d
     - main flow, whole sign-off (PASS)
     - 12
     - +26.1
     - 0
     - +14.1
     -
     - 0
     - 9,100
   * - release-2.1
     - 29a239b
     - main flow, release bars (PASS)
     - 12
     - +26.1
     - 0
     - +14.1
     -
     - 0
     - 9,100
   * - record-2.2
     - fbacc75
     - main flow, whole sign-off (PASS)
     - 12
     - +29.9
     - 0
     - +11.6
     -
     - 0
     - 9,154
   * - release-2.2
     - 5c28bc9
     - main flow, release bars (PASS)
     - 12
     - +29.0
     - 0
     - +12.2
     -
     - 0
     - 9,091

The sizing runs used the flow constraints of their time, before the test
inputs were timed from ``scan_clk``. Cell area is the synthesized area,
including the SRAMs.

From cts-1 on, hold is the worst slack at the fast corner (FF) with the
hold uncertainty, and TNS leaves out the two groups of test paths that only
the flow constraints time. Overflow counts gcell edges over the adjusted
capacity of global routing, each with free tracks left. Route-3 is timed on
the flow's extracted parasitics and route-4 by the sign-off command, the
earlier runs on estimated wires. Full-1 is the whole sign-off run on the
layout of route-4: it passes every check but the static IR drop (2.88% on VDD,
3.24% on VSS).

Ir-5 and grid-1 carry the denser power grid and the feed model of the top's
M8 straps (see the power grid record). Grid-1 is the routed layout of ir-5
after the repair stage on the routed block, timed by the flow's extraction,
and judged by the sign-off command for drop, power, grid, DRC, LVS and
routing only: 0.54% of drop on the worse rail.

Full-2 is ``make signoff`` from a clean checkout of 4a1e642, with the figures
recorded in ``runs/signoff.csv``. Its cell area is the sign-off's figure
without the SRAMs. It fails only the die area goal, whose cause is fixed in
the floorplan after the run (see its record). Full-3 and full-4 are
``make signoff SIGNOFF_FLAGS=--record`` from clean checkouts of 123a4b5 and
178fabc, which differ only in the README and run records. Both passed every
check, and full-4 wrote the same ``runs/signoff.csv`` as full-3. Their
overflow is the last count that the global router reported. Release-1 is
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 8aaa348,
the commit of release 1.0, and rebuilt the layout of full-4 unchanged. Rerun-1 is
the same command from a clean checkout of bc497ed, which changes only
documents and run records after 8aaa348, on a newly set-up machine with
version 1.6d of the sign-off command; its figures equal those of release-1
(see its record).

Eco1-full-2 is the whole sign-off of the release 1.1 ECO configuration on
the ECO layout, which the ECO stage made from the rebuilt layout of release
1.0 (see the ECO record). It failed only two fault entries, whose text was
corrected after the run.


Clear-1.1-pointers is the whole proof of the release 1.1 clear
(``make eco1-clear-proof``), whose pointer properties pass by induction with
the clock ratio free (see the record of the clear at any clock ratio).
Views-1.1 is the timing view check of release 1.1 after its flat run was
changed to time recovery and removal against every clock (see its record).
Record-1.1 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of f983a48 with an empty build folder. Both configurations passed, and it
wrote ``runs/signoff.csv`` unchanged (see its record).
Release-1.1 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of 1a6e98f with an empty build folder; both configurations passed at the
release bars, and its row gives the ECO configuration (see its record).
The DRC window map sets each window's signal wire in the routed DEFs of
release-1.1 beside the 39 DRC run folders made so far; it is an analysis of
earlier runs, not a run (see its record).
Eco2-2 is the release 1.2 ECO stage (``make eco2-layout``) on the rebuilt
release 1.1 database, after eco2-1 had left two patch inputs on the reset
ports' nets. Trial-1.2 is the whole sign-off command on the eco2-2 layout in
the session's build folder, not from a clean checkout; it failed only the
record check, for want of a record run (see the ECO 1.2 record). The scan
capture runs capture-1.0, capture-1.1, capture-1.1-no-unknown and
capture-1.2 are simulations, not flow runs (see their record).
Record-1.2 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
1b5d64b with an empty build folder; it passed and wrote the release 1.2 rows
of ``runs/signoff.csv`` (see its record).
Release-1.2 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
8b020db, which carries those rows; release 1.2 rests on it (see its record).
Power-1.2 is the power check alone on release 1.2, rebuilt from commit
8b020db, as the baseline of release 2.0 (see its record). Base-2.0 is
``make signoff`` on a fresh clone of d74a4ee with an empty build folder: the
release 1.2 sources built by the main flow, before any power change. It failed
only the missing views of release 2.0, the logic power goal (34.44 mW) and
the record of that new figure (see its record). Trial-2.0 is the sign-off's
slack, electrical, clocks, crossings, structure and RTL checks and every own
check on the release 2.0 layout in the session's build folder, and power-2.0
the power check alone on the same layout (see its record).
Record-2.0 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
53aa272 with an empty build folder; it passed, every own check passed, and it
wrote the release 2.0 rows of ``runs/signoff.csv`` (see its record).
Release-2.0 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
ae1d75c, which carries those rows; release 2.0 rests on it (see its record).
Clear-reset-flow is the main flow to its final stage, with the read pointer
published after the SRAM read and the clear's resets taken on each half's
clock, in a session's build folder; its slacks are the flow's own reports,
and the sign-off ran only its crossings, bench, faults and early checks (see
its record).
Record-2.1a is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
100b140, stopped after the sign-off's mutants check because the floorplan
check failed on its layout (starting utilization 55.12%, one correlator gate
12.6 um from its registers).
Record-2.1 is the sign-off of the build folder of main at 56e7206 with the
own checks beside it; it failed only the clocks check, on the port skew of
``line_clk`` at SS (see its record).
Record-2.1b is the layout and views built by ``make layout handoff`` on a
clean checkout of 60a5d3d with an empty build folder, then ``signoff run
--record`` with the own checks beside it; it passed, and every own check but
the SDC check passed (see its record).
Release-2.1 is the same layout and views rebuilt on a clean checkout of
29a239b, which carries those figures, then ``signoff run --release`` with the
own checks beside it; it passed, with every own check, and release 2.1 rests
on it (see its record).
Record-2.2 is the layout and views built by ``make layout handoff`` on a
clean checkout of fbacc75 with an empty build folder, then ``signoff run
--record`` with the own checks and the skew sweep beside it; it passed, and
every own check but the SDC check passed (see its record).
Release-2.2 is the layout and views built on a clean checkout of 5c28bc9,
whose placement holds the lane clock gates inside their bands, then
``signoff run --release`` with the own checks beside it; it passed, with
every own check and its figures within 2% of record-2.2's, and release 2.2
rests on it (see its record).
