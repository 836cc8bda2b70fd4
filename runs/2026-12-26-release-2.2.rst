=========================================
Run release-2.2: release 2.2 at the bars
=========================================

Run release-2.2 is the release sign-off of release 2.2 on a clean checkout of
commit 5c28bc9 with an empty build folder (2026-12-26). ``make -j 3 layout
handoff THREADS=8`` built the block from synthesis to GDS and the hand-off
views in 451 s; its final DEF (md5 94e42766...) equals the one that the
placement fix's own layout run made on a copy of record-2.2's build folder,
and its LEF and Liberty views equal ``views/2.2``. The sign-off then ran as
``signoff run signoff/lunette_dsk.toml -j 4 --release`` (4,588 s), and every
own check of ``make signoff``, ``make skew-sweep`` and ``make sdc-fault`` ran
beside it in the same folder, one at a time, each with ``make -j 4`` (3,435 s
in all). For its last 17 minutes ``.ci/run`` ran beside it on a clean clone
of the same commit and passed (854 s). The sign-off ended in

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=49941 ... cell_area_um2=9090.6 wire_length_um=4.0349e+05 power_mw=115.13 ... setup_slack_ns=0.028987 hold_slack_ns=0.012184 ... logic_power_mw=19.785
   SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels

Release 2.2 is commit 5c28bc9 and rests on this run.

1 The layout
============

The layout of this run differs from that of run record-2.2 (commit fbacc75):
the placement stage of commit 5c28bc9 holds each lane clock gate in the
nearest row wholly inside its lane's band, which eight gates had left after
legalization, one of them by two rows, so that the own floorplan check of
continuous integration failed on record-2.2's layout. The record check
compares this run's figures with those of record-2.2 in ``runs/signoff.csv``,
within the sign-off's 2% (2% of the period for a slack), and found all 20
within it. The figures below are this run's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record-2.2 (fbacc75)
     - Release-2.2 (5c28bc9)
   * - Setup slack, worst mode, SS
     - +29.9 ps
     - +29.0 ps (``func`` and ``capture``)
   * - Hold slack, worst mode and corner
     - +11.6 ps (``shift``, FF)
     - +12.2 ps (``shift``, FF)
   * - Port skew of ``line_clk`` at SS, limit 44.4 ps
     - 32.6 ps
     - 14.9 ps (mean over all line registers 231.5 ps midway)
   * - Synthesized cells, placed instances
     - 49,941 and 59,499
     - 49,941 and 58,669
   * - Cell area, wire length
     - 9,153.7 um2, 404,472 um
     - 9,090.6 um2, 403,486 um
   * - ``power_mw`` and logic power
     - 115.10 and 19.76 mW
     - 115.13 and 19.78 mW
   * - Static IR drop
     - 0.52%
     - 0.45% (VDD, at ``clkbuf_sram_2``)
   * - Line insertion and skew at SS (``make clock-report``)
     - 289.6 and 59.3 ps
     - 278.1 and 42.3 ps
   * - SLVT share
     - 9.22%
     - 7.98%

2 Own checks
============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``occ-gatesim``, ``occ-gatesim-routed``
     - 48 captures, 2 pulses each, no glitch, on the controller alone, the
       synthesized block and the routed netlist at SS and FF
   * - ``reset-xsim``
     - no control output unknown after reset, on the synthesized netlist
   * - ``clock-report``
     - line 278.1 ps insertion and 42.3 ps skew, host 269.9 and 34.7 ps at
       SS; line inputs 238.7 ps (+5.6 ps from release 1.2), host outputs
       242.1 ps (+0.5 ps), in ``func`` and ``capture``
   * - ``vt-check``
     - 4,681 SLVT of 58,669 instances, 7.98%; starting utilization 54.03%
   * - ``scan-shift``
     - 16 chains pass (12 line chains of 628 or 629 flops, 3 host chains of
       659, 1 ring chain of 334)
   * - ``scan-capture``
     - 64 patterns, no unknown outside the shadow of 1,024 registers
   * - ``scan-capture-gates-fault``
     - the check fails in 64 of 64 patterns with 160 gated registers
       unloading unknown, as it must
   * - ``views-check``
     - 4,588 arcs at each corner, at most 0.62 ps optimistic at SS and
       0.28 ps at FF
   * - ``sdc-check``
     - every port slack of every mode and corner within 0.05 ps of the
       block's (2,292 ports in ``func`` and ``capture``, 2,352 in ``shift``)
   * - ``sdc-fault``
     - the check fails on all three planted SDC files, as it must
   * - ``lef-pin-check``
     - 1,186 pins equal to those of release 1.0
   * - ``clear-proof``, ``clear-case``
     - 41 tasks pass with the ratio free (841 s); both bench runs pass
   * - ``equivalence``, ``equivalence-routed``
     - the synthesized netlist equals the RTL, and the placed and routed
       netlists equal the synthesized one
   * - ``lock-mutant-proof``, ``evaluate-mutant-proof``
     - mutants 92, 106 and 108 and the correlator's field default proved
       equal, their near copies proved different (1,030 s for the second)
   * - ``reset-structure``, ``reset-structure-fault``
     - 4 asynchronously reset registers, all catch flops; the check fails on
       release 2.0's clear, as it must
   * - ``skew-sweep``
     - 65 runs pass

The stand-alone SDC of this layout counts the ``line_clk`` budgets from
``u_lane[4].u_correlator.partial_q[234]`` at SS (209.5 ps early, 251.4 ps
late), the register that the block's constraints took in OpenROAD; the mean
arrival over the line registers in that session is 230.5 ps midway, 15 ps
below record-2.2's, as the gated correlator branches now come out earlier.

3 Release bars
==============

At the release bars coverage and mutants count the design's own bench
alone: lines 99.7%, branches 98.6%, mutants 28 of 30 and 16 of 20 (bars 26
and 14). The survivors are those of release 2.1: mutants 12 (``u_arm.stop``
stuck at 0 in the start term), 13 and 91, which the extra benches catch, and
92, 106 and 108, which the own proofs above prove equal. The faults check
passed all ten planted faults.

4 Not run or not checked
========================

* ``runs/signoff.csv`` holds the figures of record-2.2, whose layout predates
  the gate hold of commit 5c28bc9; this run's figures lie within the
  sign-off's 2% of them and are not recorded.
* The gate-level runs of the sign-off and the own gate-level benches ran the
  main bench; the events bench, ``late_load`` among its runs, ran at RTL
  only.
* The DRC check drew its default windows only (44 of the die's 216). Its
  13 stock rule classes, which the sign-off does not judge, hold one that
  record-2.2's 12 do not, LIG.LISD.S.7 (98 markers); ``flow/drc_marker_cells.py``
  found every one of them on shapes of the kit's ``TIEHIx1_ASAP7_75t_L``
  alone. The cell alone was not run through the deck.
