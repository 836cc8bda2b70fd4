===================================
Release run of 1.2 (release-1.2)
===================================

Release 1.2 rests on run release-1.2, ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of commit 8b020db with an empty build folder, on 2026-12-25
(12:01 to 13:10, 69 min 39 s, exit 0). Commit 8b020db carries the release 1.2
rows of ``runs/signoff.csv`` that run record-1.2 wrote. ``make`` rebuilt the
release 1.0 layout from the frozen sources and the release 1.1 ECO layout on
it, checked both final DEFs against ``eco/release_checksums.sha256``, built
the release 1.2 ECO layout and its views, signed it off with
``signoff/lunette_dsk_eco2.toml`` and ran the own checks of release 1.2. The
sign-off command (version 1.6d) ran with its release bars: nothing may be
open, the record check compares the main figures with ``runs/signoff.csv``,
and a second bench does not count for coverage and mutants.

.. code-block:: text

   SIGNOFF PASS lunette_dsk_eco2: 32 passed; not applicable: antenna, levels

``frozen`` applied and passed (6 of 6 items: 0 changes of pins, pin order,
outline, placement or clock tree outside the 12 placement changes that its
``except`` lists), the faults check caught all 8 faults of the clear, and
the record check found the 17 figures equal to ``runs/signoff.csv`` (19 of
19 items with its two list items). ``signoff/pending`` is empty. The run log
and build folder are kept outside the repository; the excerpts below are
copied from them.

1 Rebuilt releases and the 1.2 layout
=====================================

.. code-block:: text

   sha256sum --strict --check eco/release_checksums.sha256
   build/flow/final/lunette_dsk.def: OK
   build/eco1/flow/final/lunette_dsk.def: OK

The release 1.2 final DEF has sha256
``767274cce7b644ecc057431d983ad9a909564d04d3b0f08a6fd627122b48f8f8``, as in
runs eco2-2 and record-1.2, and the LEF and both Liberty views that the run
wrote equal ``views/1.2`` byte for byte (compared with ``cmp`` after the
run).

2 The sign-off
==============

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 178 s
           note: placement: frozen.except allows 12 changes
   PASS  crossings    18 of 18 items passed, 256 s
           note: listed with a reason, and not verified: other/host_rst_n, other/line_rst_n, static/line_rst_n, static/test_mode
   PASS  coverage     3 of 3 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 1747 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 44757 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2124 s
           note: survivor 11 (all): ... u_arm.stop stuck at 0 in '~stop', in the logic of u_arm.start
           note: survivor 90 (control): ... 'restart_hold_q | skew_failed' stuck at 0, in the logic of u_deskew.restart_hold_q
           note: survivor 101 (control): ... u_fifo_clear.line_pending_q is never reset
           note: survivor 102 (control): ... u_lane[0].u_lock.found inverted as the condition of 'if (found) begin', ...
   PASS  faults       8 of 8 items passed, 28 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_throughput_gbps=503.9 bench_steady_from_ns=3084 bench_steady_to_ns=5684
     bench_latency_host_cycles=11 synth_cells=50394 die_area_um2=19919 core_area_um2=19298
     cell_area_um2=8812.5 wire_length_um=3.9612e+05 power_mw=129.63 period_ns=0.8889
     setup_slack_ns=0.025988 hold_slack_ns=0.012818 timed_endpoints=61819 exceptions=29
     excepted_endpoints=1598 max_delays_ns=0.8889

The frozen check's figures are 57 cells added, 12 removed, 0 resized, 0
moved and 129 nets rerouted (the ECO stage's own count is 117 rerouted and
12 removed). Coverage by the design's own bench is 100% of lines (671 of
671) and 98.9% of branches (267 of 270); mutants 29 of 30 (2 others proved
equivalent) and 17 of 20.

The main figures against release 1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1 (release-1.1)
     - Release 1.2 (release-1.2)
   * - Setup slack, worst mode, SS (ns)
     - 0.030975
     - 0.025988
   * - Hold slack, worst mode, FF (ns)
     - 0.012856
     - 0.012818
   * - Insertion delay, ``line_clk`` and ``host_clk``, SS (ps)
     - 265.0 and 274.5
     - 265.0 and 274.6
   * - Skew, ``line_clk`` and ``host_clk``, SS (ps)
     - 38.5 and 39.4
     - 38.5 and 39.4
   * - Registers on ``line_clk`` and ``host_clk`` (clock report)
     - 7461 and 1909
     - 7461 and 1909
   * - Power, line-rate workload (mW)
     - 129.63
     - 129.63
   * - SLVT share (%)
     - 6.21
     - 6.24 (3563 of 57069)
   * - Synthesized cells, cell area (um2)
     - 50,359, 8,808
     - 50,394, 8,812.5

The worst setup path of release 1.2 is the one that the ECO 1.2 record
reads in its section 4 (``line_rst_n`` through the test-mode bypass of the
host half into the synchronous reset of the line phase synchronizer, under
the 888.9 ps crossing bound in ``capture``); the slack is the same, +26.0 ps,
on the same DEF. Its path was not read again in this run.

3 Own checks
============

Every own check of ``make signoff`` for release 1.2 passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result in release-1.2
   * - ``release-checksums``
     - PASS: the rebuilt release 1.0 and 1.1 final DEFs match
       ``eco/release_checksums.sha256`` (checked before and after the sign-off)
   * - ``eco2-occ-gatesim``, ``eco2-occ-gatesim-routed``
     - PASS: both clock controllers alone at SS and FF, in the synthesized
       block and in the routed netlist at zero delay, SS and FF; 48
       captures with 96 functional pulses in each controller's run
   * - ``eco2-reset-xsim``
     - PASS: 2479 ``host_clk`` and 616 ``ring_clk`` samples checked
   * - ``eco2-clock-report``
     - PASS in func and capture at SS and FF (figures above)
   * - ``eco2-vt-check``
     - PASS: SLVT 3,563 of 57,069 instances, 6.24%; core size and
       utilization record
   * - ``eco2-scan-shift``
     - PASS: 16 chains, 0 mismatches; line chain 11 of 619 flops, host chains
       12 to 14 of 636, 637 and 636
   * - ``eco2-scan-capture``
     - PASS: 64 patterns, 32 with resets high and 32 with resets low, no
       unknown outside the macro shadow of 1,024 registers
       (``u_crossbar.crossbar_q`` 512, ``u_crossbar.host_data_q`` 512)
   * - ``eco2-views-check``
     - PASS: 4,590 arcs at each corner; the view is at most 0.41 ps
       optimistic at SS (``line_rst_n`` hold) and 0.18 ps at FF
   * - ``eco2-sdc-check``
     - PASS: the stand-alone SDC of each mode and corner at most 0.47 ps
       from the block constraints (``host_data[103]``, shift, SS)
   * - ``eco2-pin-check``
     - PASS: 1,186 pins, equal to those of release 1.0
   * - ``eco2-clear-proof``
     - PASS: 33 of 33 tasks with ``test_mode`` at 0; the handshake by PDR in
       147 s, the short reset in 96 s, each pointer task by induction in a
       few seconds
   * - ``eco2-clear-case``
     - PASS: the clear, the free-ratio counterexample and the ratio sweep
   * - ``eco2-rtl-equivalence``
     - PASS: 31,503 points proven, 0 unproven, register clocks equal
       (9,722 register bits)
   * - ``scan-capture-release-1.0``, ``scan-capture-release-1.1``
     - PASS: release 1.0 passes the capture check, and release 1.1 fails in
       every resets-high pattern, as the check expects

4 What the sign-off leaves out
==============================

The notes of the run are those of the release 1.1 record (section 4), with
these differences for release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Note of the run
     - Stand-in
   * - drc
     - The deck ran on 44 of the die's 216 windows. 44,757 markers lie in 15
       rules that stock blocks break too and are not judged.
     - Every one of the 30 windows that hold an ECO cell or a rerouted net
       of release 1.2 is in at least one of the 17 passing draws on this DEF
       (the ECO 1.2 record, section 6). On this layout 26 of the 216
       windows are in none of them.
   * - crossings
     - 18 items. Four entries are taken on their reason and not verified:
       the reset ports' entries of scheme "other" (the redundant term of the
       test-mode bypass in ``func``) and the static entries of
       ``line_rst_n`` and ``test_mode``.
     - The clear's proof with ``test_mode`` at 0 and the ratio free (``make
       eco2-clear-proof``) and the whole-block RTL equivalence with release
       1.1 (``make eco2-rtl-equivalence``), both passed in this run.
   * - mutants
     - Four survivors by the design's own bench: 11, 90, 101 and 102.
     - In run record-1.2, which counts the second bench, ``clear_stall``,
       ``skew_check`` and ``reset_full`` killed 11, 90 and 101 (30 of 30 and
       19 of 20); 102 is proved equivalent at the lock tracker's ports
       (release 1.0).

5 Not run
=========

The run signed off release 1.2 alone. Releases 1.0 and 1.1 were rebuilt and
their DEFs checked against their checksums in it, but not signed off again
(``make signoff-1.0`` and ``make signoff-1.1`` do that; runs release-1 and
release-1.1 did). No further DRC draw was made on the build folder of this
run; the seeded draws of the ECO 1.2 record read the same DEF in other build
folders. The second bench's mutant kills were not counted in this run, since the
release bars count the design's own bench alone. The
pictures of the release 1.2 layout in the README were drawn from the
trial-1.2 build folder, whose final DEF has the same checksum.
