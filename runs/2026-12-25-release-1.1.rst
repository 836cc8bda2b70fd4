===================================
Release run of 1.1 (release-1.1)
===================================

Release 1.1 rests on run release-1.1, ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of commit 1a6e98f with an empty build folder, on 2026-12-25
(00:42 to 03:01, 138 min 41 s, exit 0). Commit 1a6e98f carries the
``runs/signoff.csv`` that run record-1.1 wrote (unchanged since runs full-4
and eco1-full-2). ``make`` rebuilt the release 1.0 layout from the frozen
sources, signed it off, built the ECO layout from it, signed that off with
the ECO configuration, and ran the own checks of both configurations. The
sign-off command (version 1.6d) ran with its release bars: nothing may be
open, the record check compares the main figures with ``runs/signoff.csv``,
and a second bench does not count for coverage and mutants.

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lunette_dsk_eco1: 32 passed; not applicable: antenna, levels

In the ECO configuration ``frozen`` applied and passed (6 of 6 items, 0
changes of pins, pin order, outline, placement or clock tree outside the 78
placement and 47 clock tree changes that its ``except`` lists), the faults
check caught all 8 faults of the clear and the record check found its 19
main figures equal to ``runs/signoff.csv``. ``signoff/pending`` is empty.
The run log and build folder are kept outside the repository; the excerpts
below are copied from them.

1 Rebuild of release 1.0
========================

The rebuilt release 1.0 routed DEF has the checksum that the ECO run record
gives (sha256 ``ffe7104037fed1f65277230b48a9e41761033e40e79a637bc1b404b2ac073946``),
and its record check found the 19 main figures equal to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: bench_throughput_gbps=503.9 bench_steady_from_ns=3084 bench_steady_to_ns=5684
     bench_latency_host_cycles=11 synth_cells=50489 die_area_um2=19919 core_area_um2=19298
     cell_area_um2=8807.4 wire_length_um=3.9518e+05 power_mw=129.62 period_ns=0.8889
     setup_slack_ns=0.030975 hold_slack_ns=0.012892 timed_endpoints=61862 exceptions=28
     excepted_endpoints=1420 max_delays_ns=0.8889

The ECO layout that the run built from it has the same DEF as run record-1.1
(sha256 ``3b7cb004b4bcdd9e3f055f5470fba953c3c98ea176bb5a97fb2d3f271d8097d2``
in both), and the LEF and both Liberty views that ``make eco1-handoff`` wrote
equal ``views/1.1`` byte for byte (compared with ``cmp`` after the run).

2 The ECO configuration
=======================

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 250 s
           note: placement: frozen.except allows 78 changes
           note: clock_tree: frozen.except allows 47 changes
   PASS  faults       8 of 8 items passed, 24 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_throughput_gbps=503.9 bench_steady_from_ns=3084 bench_steady_to_ns=5684
     bench_latency_host_cycles=11 synth_cells=50359 die_area_um2=19919 core_area_um2=19298
     cell_area_um2=8807.6 wire_length_um=3.9565e+05 power_mw=129.63 period_ns=0.8889
     setup_slack_ns=0.030975 hold_slack_ns=0.012856 timed_endpoints=61862 exceptions=28
     excepted_endpoints=1444 max_delays_ns=0.8889

The main figures of the two configurations in this run are listed below.
The ECO's cell and net figures are those of the sign-off's frozen check; the
ECO stage's own count (``eco_figures.txt``) gives the same 74 added and 78
removed cells, and splits the 226 nets into 155 rerouted and 71 removed.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup slack, worst mode, SS (ns)
     - 0.030975
     - 0.030975
   * - Hold slack, worst mode, FF (ns)
     - 0.012892
     - 0.012856
   * - Insertion delay, ``line_clk`` and ``host_clk``, SS (ps)
     - 265.0 and 274.5
     - 265.0 and 274.5
   * - Skew, ``line_clk`` and ``host_clk``, SS (ps)
     - 38.5 and 38.0
     - 38.5 and 39.4
   * - Registers on ``line_clk`` and ``host_clk`` (clock report)
     - 7461 and 1908
     - 7461 and 1909
   * - Static drop, worse rail (%)
     - 0.576
     - 0.576
   * - Power, line-rate workload (mW)
     - 129.62
     - 129.63
   * - SLVT share (%)
     - 6.21 (3543 of 57028)
     - 6.21 (3543 of 57024)
   * - Lines and branches, design's own bench (%)
     - 99.4 and 98.2
     - 100.0 and 98.9
   * - Mutants, all and control, design's own bench
     - 29 of 30 and 18 of 20
     - 29 of 30 and 17 of 20
   * - Stock DRC markers in the 44 windows drawn
     - 44,602 in 13 rules
     - 44,726 in 15 rules
   * - Cells added, removed, resized, moved
     -
     - 74, 78, 0, 0
   * - Nets rerouted
     -
     - 226

At the release bars the mutants of the ECO configuration count its own bench
alone. Its survivors are then 11 (``u_arm.stop`` stuck at 0), 90 (deskew
restart hold stuck at 0), 101 (the clear's ``line_pending_q`` never reset)
and 102 (``found`` inverted in the lane 0 bad count). The second bench of
the ECO configuration kills 11 (run ``clear_stall``), 90 (the skew runs) and
101 (run ``reset_full``), and 102 is proved equivalent at the lock tracker's
ports (``make lock-mutant-proof``); those runs do not count here. The bars
are 85% and 70%, and both configurations pass them.

The two stock rule classes that only the ECO configuration shows, V1.S.4
(32 markers) and LIG.SDT.S.8 (16 markers), come from the layout of the new
``DFFASRHQNx1`` flops, the 16 asynchronous reset flops of the clear and the
only cells of that type in the block. ``flow/drc_marker_cells.py`` (run on
this run's ECO GDS and ``violations.txt`` after the run) reports:

.. code-block:: text

   V1.S.4: 32 of 32 markers touch shapes of DFFASRHQNx1_ASAP7_75t_R
   LIG.SDT.S.8: 16 of 16 markers touch shapes of DFFASRHQNx1_ASAP7_75t_R

No shape of the router's wires or vias touches them; the kit's cell has M2
and V1 shapes of its own. A comparison of the marker boxes with the flops'
places in the final DEF, made by hand and not committed, put every marker
wholly inside one flop's footprint, two V1.S.4 markers and one LIG.SDT.S.8
marker in each of the 16 flops. The sign-off counts them among the rules
that stock blocks break and does not judge them. The cell alone was not run
through the deck. The script fails on a marker that touches no shape of its
layers and on a rule without markers (both seen once: a marker placed at
(0.5, 0.5) um, and the release 1.0 markers, which have no V1.S.4).

3 Own checks
============

Every own check of ``make signoff`` passed in both configurations. For
release 1.1 they are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result in release-1.1
   * - ``eco1-occ-gatesim``, ``eco1-occ-gatesim-routed``
     - PASS: both clock controllers alone, at SS and FF, in the synthesized
       block and in the routed netlist at zero delay, SS and FF; 48
       captures with 96 functional pulses in each controller's run
   * - ``eco1-reset-xsim``
     - PASS: 2479 ``host_clk`` and 616 ``ring_clk`` samples checked
   * - ``eco1-clock-report``
     - PASS in func and capture at SS and FF (figures above)
   * - ``eco1-vt-check``
     - PASS: SLVT 6.21%, core size and utilization record
   * - ``eco1-scan-shift``
     - PASS: 16 chains, 0 mismatches
   * - ``eco1-views-check``
     - PASS: 4588 arcs at each corner; the view is at most 0.41 ps
       optimistic at SS and 0.22 ps at FF
   * - ``eco1-sdc-check``
     - PASS: the stand-alone SDC of each mode and corner at most 0.59 ps
       from the block constraints (``host_data[0]``, shift, SS)
   * - ``eco1-clear-proof``
     - PASS: 33 of 33 tasks; the handshake by PDR in 113 s, the short reset
       in 122 s, each of the 31 pointer tasks by induction in 20 s or less
   * - ``eco1-clear-case``
     - PASS: the clear, the free-ratio counterexample and the ratio sweep
   * - ``eco1-pin-check``
     - PASS: 1186 pins, equal to those of release 1.0

The own checks of release 1.0 (clock controllers, reset, clock report, SLVT,
scan shift, views-check, sdc-check and its clear proof at a ratio cap of 2)
passed as in run release-1.

4 What the sign-off leaves out
==============================

The run's notes are those of release-1 (see the release 1.0 run record,
section 2), with these differences for release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Note of the run
     - Stand-in
   * - drc
     - The deck ran on 44 of the die's 216 windows. 44,726 markers lie in 15
       rules that stock blocks break too and are not judged.
     - 39 of the 44 windows that hold an ECO cell or rerouted net were
       checked by the further draws of the ECO run record, most of which
       read a DEF of this run's ECO checksum (seeds 6 and 7 read the DEF of
       run eco1-1). The other five (10,0, 10,1, 11,0, 13,0 and 13,1, two of
       them with added buffers) are among the 18 windows of the die that were
       in no draw of either layout. An earlier text of this row said all 44
       were checked; the window map of ``flow/drc_window_map.py`` showed
       otherwise.
   * - rtl
     - 1,538 of 30,906 compare points rest on 20,000 random cycles and are
       not proved.
     - none
   * - crossings
     - Structure only: Gray coding, pulse widths and the data's stability
       are left to the bench. The check has 15 items against 13 in release
       1.0: the clear's phase synchronizer (5 crossings) replaces its
       request synchronizer (3), and each of ``host_rst_n`` and
       ``line_rst_n`` has an item of 2 crossings of its own.
     - The clear's proof with the clock ratio free (``make
       eco1-clear-proof``, 33 tasks, passed in this run).
   * - mutants
     - Four survivors by the design's own bench: 11, 90, 101 and 102.
     - The second bench kills 11, 90 and 101; 102 is proved equivalent.

5 Not run
=========

No further DRC draw was made on the layout of this run; the 18 windows that
no draw checked stay unchecked. The release run used the sign-off's default
draw of mutants and windows only. The pictures of the release 1.1 layout in
the README (``doc/images/lunette_dsk_eco1_routed.png`` and
``doc/images/lunette_dsk_eco1_map.png``) were drawn from this run's build
folder by ``make eco1-readme-picture`` after the run; they are not inputs of
the sign-off.
