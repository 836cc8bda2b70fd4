==================================
Record run of 1.2 (record-1.2)
==================================

Run record-1.2 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 1b5d64b with an empty build folder, on 2026-12-25 (10:37 to 11:59,
81 minutes, exit 0). ``make`` rebuilt the release 1.0 layout from the frozen
sources, the release 1.1 ECO layout on it, checked both final DEFs against
``eco/release_checksums.sha256``, built the release 1.2 ECO layout and its
views, signed it off with ``signoff/lunette_dsk_eco2.toml`` and ran the own
checks of release 1.2. The verdict line is

.. code-block:: text

   SIGNOFF PASS lunette_dsk_eco2: 31 passed; not applicable: antenna, levels, record

The record check is not applicable in a record run: it wrote the 17 figures
of the configuration to ``runs/signoff.csv`` instead of comparing them
(``N/A record 17 figures were written to runs/signoff.csv, not compared``).
The rows of releases 1.0 and 1.1 in that file did not change. The run log
and build folder are kept outside the repository; the excerpts below are
copied from them.

1 Rebuilt releases
==================

.. code-block:: text

   sha256sum --strict --check eco/release_checksums.sha256
   build/flow/final/lunette_dsk.def: OK
   build/eco1/flow/final/lunette_dsk.def: OK

The release 1.2 final DEF has sha256
``767274cce7b644ecc057431d983ad9a909564d04d3b0f08a6fd627122b48f8f8``, the
checksum of the ECO stage's run eco2-2, and the LEF and both Liberty views
that the run wrote equal ``views/1.2`` byte for byte (compared with ``cmp``
after the run). The chain check of the final layout (``eco2-chains``) passed.

2 The sign-off
==============

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 216 s
           note: placement: frozen.except allows 12 changes
   PASS  faults       8 of 8 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 2450 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  coverage     3 of 3 items passed, 1287 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 98.9% by the design's own bench alone, which is what binds at a release
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_gbps=503.9 bench_steady_from_ns=3084 bench_steady_to_ns=5684
     bench_latency_host_cycles=11 synth_cells=50394 die_area_um2=19919 core_area_um2=19298
     cell_area_um2=8812.5 wire_length_um=3.9612e+05 power_mw=129.63 period_ns=0.8889
     setup_slack_ns=0.025988 hold_slack_ns=0.012818 timed_endpoints=61819 exceptions=29
     excepted_endpoints=1598 max_delays_ns=0.8889

The figures equal those of run trial-1.2 (setup +26.0 ps, hold +12.8 ps,
power 129.63 mW). A record run counts the second bench as well: the mutants
items read 30 of 30 and 19 of 20 (``clear_stall``, ``skew_check`` and
``reset_full`` caught mutants 11, 90 and 101), and 102 survived both
benches. The DRC of the default draw ran on 44 of the die's 216
windows with 44,757 markers in the 15 stock rule classes, which the sign-off
does not judge.

3 Own checks
============

Every own check of ``make signoff`` for release 1.2 passed:
``release-checksums``, ``eco2-occ-gatesim``, ``eco2-occ-gatesim-routed``,
``eco2-reset-xsim``, ``eco2-clock-report`` (func and capture at SS and FF),
``eco2-vt-check`` (SLVT 3,563 of 57,069 instances, 6.24%),
``eco2-scan-shift`` (16 chains, 0 mismatches; line chain 11 of 619 flops,
host chains of 636, 637 and 636), ``eco2-scan-capture`` (64 patterns, 32 in
each class, no unknown outside the SRAM shadow of 1,024 registers),
``eco2-views-check`` (4,590 arcs at each corner), ``eco2-sdc-check``,
``eco2-pin-check`` (1,186 pins equal), ``eco2-clear-proof`` (33 tasks),
``eco2-clear-case``, ``eco2-rtl-equivalence`` and
``scan-capture-release-1.0`` and ``-1.1`` (release 1.0 passes, release 1.1
fails in every resets-high pattern, as the check expects).

4 Not run
=========

The run signed off release 1.2 alone. Releases 1.0 and 1.1 were rebuilt and
their DEFs checked against their checksums, but not signed off again in this
run (``make signoff-1.0`` and ``make signoff-1.1`` do that). No further DRC
draw was made on the layout of this run in it; the draws of the 1.2 ECO
windows are in the ECO 1.2 record.
