======================================
Run record-2.2: release 2.2 signed off
======================================

Run record-2.2 is the sign-off of release 2.2, the arm that waits for the
host configuration, on a clean checkout of commit fbacc75 with an empty build
folder (2026-12-26). ``make layout handoff THREADS=8`` built the block from
synthesis to GDS and the hand-off views in 537 s, and its final DEF equals,
byte for byte, the one that the build folder of main holds at the same
sources (md5 6528f2e8...). The rebuilt LEF and Liberty views equal those of
``views/2.2``. The sign-off then ran as ``signoff run
signoff/lunette_dsk.toml -j 4 --record`` (5,021 s), and the own checks of
``make signoff`` and ``make skew-sweep`` ran beside it in the same folder,
one at a time in the order of ``OWN_CHECKS``, each with ``make -j 4`` (3,877
s in all). The sign-off ended in

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 30 passed; not applicable: frozen, antenna, levels, record
   port_skew/func/SS/line_clk 0.032563 ns (at most 0.044445), u_lane[3].u_front.current_q[19]$_DFF_P_/CLK at 0.2133, mean 0.2459; 0 of 548 port registers over
   figures: ... synth_cells=49941 ... power_mw=115.1 ... setup_slack_ns=0.029927 hold_slack_ns=0.011605 ... logic_power_mw=19.759

and wrote its 18 figures to ``runs/signoff.csv``. One own check failed, the
SDC check (section 2), and it passes on a later commit (section 5).

1 The change
============

Release 2.1 let the arm rise at the first marker cluster after the host's
clear whatever the host side held, and the deskew controller started the
read as soon as the host configuration arrived, from that arm. When a ring
reset outlasted a host reset, the earliest lanes could hold 117 words or more
at that start, and the next burst within the demapper's rules overflowed
them. In release 2.2 the host port's reload request reaches the arm through a
two-flop synchronizer, and the arm rises only once the host configuration has
been loaded (commit a94142b). The events bench's run ``late_load`` (commit
8b9af4c) rests on interface section 2.3; these runs were made with the
simulator on the bench of that commit:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``+fill=``
     - RTL of release 2.1 (commit a7f6472)
     - RTL of release 2.2 (commit a94142b)
   * - 100, 113, 116
     - pass: ``SNAP_OVERFLOW`` 00, no restart, one start
     - pass
   * - 117, 119, 120 (the run's own fill), 121, 123, 125
     - fail: ``SNAP_OVERFLOW`` a5, one restart, two starts
     - pass

The five other events runs passed on the RTL of release 2.2, and the
sign-off's bench check of this run passed all 18 runs, ``late_load`` among
them. The reference model's arm waits for the host load too, and its new test
(a host reset inside an 800-cycle ring reset) fails on the model of release
2.1 with an arm inside the ring reset.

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
     - line 289.6 ps insertion and 59.3 ps skew, host 272.4 and 35.3 ps at
       SS; line inputs 235.7 ps (+2.6 ps from release 1.2), host outputs
       244.0 ps (+2.4 ps), in ``func`` and ``capture``; 7,540 line and 1,977
       host registers
   * - ``vt-check``
     - 5,488 SLVT of 59,499 instances, 9.22%; starting utilization 54.03%
   * - ``scan-shift``
     - 16 chains pass
   * - ``scan-capture``
     - 64 patterns, no unknown outside the shadow of 1,024 registers
   * - ``scan-capture-gates-fault``
     - the check fails in 64 of 64 patterns with 160 gated registers
       unloading unknown, as it must
   * - ``views-check``
     - 4,588 arcs at each corner, at most 0.48 ps optimistic at SS and
       0.23 ps at FF
   * - ``sdc-check``
     - **failed**: in ``func`` and ``capture`` at SS the stand-alone SDC
       timed 521 line input slacks 1.07 to 1.08 ps from the block's
       constraints, over the 1 ps bound; ``shift`` and the FF corner were
       within 1.0 ps
   * - ``lef-pin-check``
     - 1,186 pins equal to those of release 1.0
   * - ``clear-proof``, ``clear-case``
     - 41 tasks pass with the ratio free (829 s); both bench runs pass
   * - ``equivalence``, ``equivalence-routed``
     - the synthesized netlist equals the RTL, and the placed and routed
       netlists equal the synthesized one
   * - ``lock-mutant-proof``, ``evaluate-mutant-proof``
     - mutants 92, 106 and 108 and the correlator's field default proved
       equal, their near copies proved different (1,470 s for the second)
   * - ``reset-structure``, ``reset-structure-fault``
     - 4 asynchronously reset registers, all catch flops; the check fails on
       release 2.0's clear, as it must
   * - ``skew-sweep``
     - 65 runs pass (32 s)

The block's constraints count each port budget from the register nearest the
clock's mean arrival, which the sign-off's procedure picks while they are
read. Registers within a fraction of a picosecond of the mean differ by more
than 1 ps in late arrival, and the register taken depended on the session:
the writer of the stand-alone SDC (the flow's timer, both corners loaded)
took ``u_lane[0].u_correlator.errors_q[3]`` at 266.1 ps late at SS, the same
timer with the slow corner alone ``u_lane[5].u_correlator.partial_q[188]``
at 266.8 ps, and the check's OpenROAD session on the routed netlist
``u_lane[6].u_correlator.partial_q[94]`` at 267.2 ps. Commit 450cac3 writes
each mode and corner in an OpenROAD session of its own on the routed netlist,
and takes the register from the constraints' own variable.

3 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record-2.1b
     - Record-2.2
   * - Setup slack, worst mode, SS
     - +26.1 ps
     - +29.9 ps (``func`` and ``capture``)
   * - Hold slack, worst mode and corner
     - +14.1 ps (every mode, FF)
     - +11.6 ps (``shift``, FF)
   * - Port skew of ``line_clk`` at SS, limit 44.4 ps
     - 34.3 ps
     - 32.6 ps
   * - Synthesized cells, placed instances
     - 49,946 and 59,195
     - 49,941 and 59,499
   * - ``power_mw`` and logic power
     - 114.99 and 19.64 mW
     - 115.10 and 19.76 mW
   * - Static IR drop
     - 0.42%
     - 0.52% (VDD, at ``clkbuf_sram_2``)
   * - Line and branch coverage, all benches
     - 100.0% and 99.3%
     - 100.0% and 99.3%

The block has 9,869 registers, two more than release 2.1 (the arm's
synchronizer), and 12 line chains of 628 or 629 flops (7,540).

4 Mutants and coverage
======================

The design's own bench catches 28 of 30 drawn mutants and 16 of 20 in
control logic (bars 26 and 14). With the extra benches it catches 30 of 30
and 17 of 20. The survivors of the own bench are those of release 2.1:
mutant 12 (``u_arm.stop`` stuck at 0 in the start term, caught by
``clear_stall``), 13 (caught by ``reset_partner``) and 91 (caught by
``skew_check``); mutants 92, 106 and 108 survive every bench and are proved
equal by the own proofs above. The draw took no mutant in the arm's new
term.

5 Runs on later commits
=======================

These ran on a copy of this run's build folder, whose layout equals this
run's, with the sources of commit 450cac3.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Result
   * - ``make -j 3 handoff``, then ``make -j 4 sdc-check``
     - 450cac3
     - SDC check passes in every mode and corner, every port slack within
       0.05 ps of the block's (2,292 ports in ``func`` and ``capture``,
       2,352 in ``shift``); the LEF and Liberty views equal ``views/2.2``
   * - ``make -j 4 sdc-fault``
     - 450cac3
     - the check fails on all three planted SDC files, as it must
   * - ``make -j 4 views-check``
     - 450cac3
     - 4,588 arcs, at most 0.48 ps optimistic at SS and 0.23 ps at FF

6 Not run or not checked
========================

* No run with ``--release`` was made; the sign-off refuses ``--record`` and
  ``--release`` in one run.
* The own SDC check of this run used the writer of commit fbacc75 and
  failed; the writer of commit 450cac3 ran on a copy of the build folder
  (section 5), not in this run.
* The gate-level runs of the sign-off and the own gate-level benches ran the
  main bench; the events bench, ``late_load`` among its runs, ran at RTL
  only.
* ``late_load`` holds the line idle from the stop until the host
  configuration is loaded; a run with the line running through the ring
  reset was not made.
