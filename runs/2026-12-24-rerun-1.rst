==================================
Release bars repeated (rerun-1)
==================================

Run rerun-1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit bc497ed with an empty build folder, on a newly set-up machine of the
same kind, with version 1.6d of the sign-off command. Commit bc497ed differs
from the release commit 8aaa348 only in the README, the integration notes and
the run records, so the run rebuilt the layout of release 1.0 from the same
sources. The layout stages and views took about 4 minutes (07:28 to 07:31),
the sign-off run 57 minutes and the own checks 12 minutes. Four proof runs
of the FIFO clear (07:28 to 07:42), the lock tracker proofs (07:47 to 08:44)
and, from 08:29, three DRC draws of the sign-off ran beside it.

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels

Every own check of ``make signoff`` passed: both clock controller
simulations, the reset simulation, the clock report, the SLVT share (3,543 of
57,028 instances, 6.21%), the scan shift, views-check, sdc-check and
clear-proof. ``make`` ended with exit 0 after 72 minutes.

1 Against release-1
===================

The record check found the 19 main figures equal to ``runs/signoff.csv``,
and the rebuilt check found the committed abstract and both Liberty views
equal to those just built:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_throughput_gbps=503.9 bench_steady_from_ns=3084 bench_steady_to_ns=5684
     bench_latency_host_cycles=11 synth_cells=50489 die_area_um2=19919 core_area_um2=19298
     cell_area_um2=8807.4 wire_length_um=3.9518e+05 power_mw=129.62 period_ns=0.8889
     setup_slack_ns=0.030975 hold_slack_ns=0.012892 timed_endpoints=61862 exceptions=28
     excepted_endpoints=1420 max_delays_ns=0.8889

The figures that the README takes from release-1 read the same in this run:
setup +31.0 ps (SS), hold +12.9 ps (FF, shift mode), IR drop 0.576%,
power 129.6 mW, mutants 96.7% and 90.0% (control), 44 DRC windows with no
marker. The clock report's rows for the port registers equal those that run
full-4 gave (``line_clk`` inputs at SS: 194.4, 229.6, 233.1 and 235.7 ps;
``host_clk`` outputs at SS: 203.0, 238.5, 241.6 and 244.5 ps). The same
three mutants survived: 11, 90 and 102.

2 Further DRC draws
===================

The sign-off's DRC on this kit checks 44 of the die's 216 windows, chosen by
a seed. On the build of rerun-1, runs drc-seed-1 to drc-seed-24 ran
``signoff run signoff/lunette_dsk.toml --only drc --seed N -j 3`` with
seeds 1 to 24, each in a folder of its own, three at a time (10 to 14
minutes each). Each ended in ``PASS  drc  3 of 3 items passed``.
``flow/drc_windows.py`` maps each clipped window that a run wrote to the
die's 18 x 12 windows: every run checked 44 distinct windows, and the 25
draws together (the default draw of rerun-1 and the 24 seeds) checked 198
of the 216. These 18 were in no draw (column and row, counted from the
south-west corner, each window 9.876 x 9.338 um):

.. code-block:: text

   0,2 10,0 10,1 10,6 11,0 11,11 12,10 12,11 13,0 13,1 13,8 13,11 14,10
   15,0 15,11 16,0 16,1 16,11

The script stops with an error on a folder that holds no clip; it was seen
to do so on an empty folder.

3 Not compared
==============

The routed DEF, GDS and SPEF of release-1 were on a machine that is no longer
there, so they were not compared file by file with this run's; the figures
above and the rebuilt views are what was compared.
