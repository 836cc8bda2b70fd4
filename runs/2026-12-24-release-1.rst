==========================
Release run (release-1)
==========================

Release 1.0 rests on run release-1, ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of commit 8aaa348 with an empty build folder. The sign-off
command then runs with its release bars, in which nothing may be open, a
second bench does not count for coverage and mutants, and the record check
compares the run's main figures with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels

Every own check of ``make signoff`` passed: both clock controller
simulations, the reset simulation, the clock report, the SLVT share (6.21%),
the scan shift, views-check, sdc-check and clear-proof. ``signoff/pending``
is empty. The layout stages and views took about four minutes, the sign-off
run 48 minutes and the own checks 10 minutes.

1 Against run full-4
====================

Before release-1, the release bars were run once on the build of full-4
(commit 178fabc) with ``signoff run signoff/lunette_dsk.toml --release`` in a
folder of its own. It also ended in ``SIGNOFF PASS lunette_dsk: 31 passed``.

Release-1 rebuilt the same layout. Its routed DEF, abstract, both Liberty
views, stand-alone SDC, view check tables, scan chains and clock report equal
those of full-4 byte for byte, and its GDS differs only in the time stamps
(``strmcmp`` finds no difference). Of the 126 figures in the sign-off report
only two differ: the control mutants (90.0% against 95.0%, because the skew
runs of the second bench do not count at a release) and the bench's
simulation time. The record check found the 19 main figures equal to
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: bench_throughput_gbps=503.9 bench_steady_from_ns=3084 bench_steady_to_ns=5684
     bench_latency_host_cycles=11 synth_cells=50489 die_area_um2=19919 core_area_um2=19298
     cell_area_um2=8807.4 wire_length_um=3.9518e+05 power_mw=129.62 period_ns=0.8889
     setup_slack_ns=0.030975 hold_slack_ns=0.012892 timed_endpoints=61862 exceptions=28
     excepted_endpoints=1420 max_delays_ns=0.8889

2 What the sign-off leaves out
==============================

The run's notes say what its checks did not measure. They are listed below as
the run printed them, with what stands in where anything does.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Note of the run
     - Stand-in
   * - lvs, drc
     - The SRAMs are black boxes taken as their LEF pins. The kit has no LVS
       deck, so the metal and vias were traced to the cells' pins and no
       device was extracted.
     - none
   * - drc
     - The deck ran on 44 of the die's 216 windows of 10 um. 44,602 markers
       lie in 13 rules that stock blocks break too and are not judged.
     - A second draw (``--only drc --seed 1``) on the layout of full-4 also
       passed. On the same layout rebuilt by run rerun-1, 24 draws (seeds 1
       to 24) passed, and with its default draw they checked 198 of the
       216 windows (see the rerun-1 record).
   * - equiv, rtl
     - Compared only with ``scan_en`` at 0, and the 16 scan outputs are not
       compared. In the RTL match, 1,537 of 30,903 compare points (correlator
       partial sums) rest on 20,000 random cycles and are not proved.
     - The scan shift simulation flushes every chain.
   * - crossings
     - Crossings inside the SRAM are not seen, the shift mode is not
       searched, ``test_mode`` is listed as static and not verified, and the
       check is of structure only.
     - The FIFO clear proof, up to a clock ratio of 5 to 1.
   * - slack
     - Paths that touch the SRAMs are estimates, because the SRAM has a
       typical view only. One set of RC rules serves both corners.
     - none
   * - power, ir
     - Activity comes from a run without cell delays, over 3,084 to 5,684 ns
       of the line-rate run, and the SRAM power is what its Liberty and the
       limits state. The drop is static, fed at the 693 VDD and 660 VSS points
       of the top's M8 straps.
     - none
   * - mutants
     - Three survivors by the design's own bench: 11 (``u_arm.stop`` stuck at
       0), 90 (deskew restart hold stuck at 0) and 102 (``found`` inverted in
       the lane 0 bad count).
     - The skew runs catch 90. 102 is proved equivalent at the lock
       tracker's ports by ``make lock-mutant-proof`` (added after this run,
       in commit 0c04eaf). 11 is argued in the mutant run record, not
       proved.

3 Not run
=========

DRC on the other 172 windows was not run as a whole. Later draws on the
rebuilt layout of rerun-1 left 18 windows unchecked. The release run used
the sign-off's default draw of mutants and windows only.
