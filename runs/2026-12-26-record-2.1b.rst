=======================================
Run record-2.1b: release 2.1 signed off
=======================================

Run record-2.1b is the sign-off of release 2.1 on a clean checkout of commit
60a5d3d with an empty build folder (2026-12-26). ``make layout handoff
THREADS=8`` built the block from synthesis to GDS and the hand-off views in
640 s, and its final DEF equals, byte for byte, the one that the build folder
of main holds at the same commit. The sign-off then ran as ``signoff run
signoff/lunette_dsk.toml -j 4 --record`` (4,939 s), and the own checks of
``make signoff`` ran beside it in the same folder, one at a time in the order
of ``OWN_CHECKS``, each with ``make -j 4`` (3,418 s in all). The sign-off
ended in

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 30 passed; not applicable: frozen, antenna, levels, record
   port_skew/func/SS/line_clk 0.034307 ns (at most 0.044445), u_lane[0].u_front.current_q[51]$_DFF_P_/CLK at 0.2136, mean 0.2479; 0 of 548 port registers over
   figures: ... synth_cells=49946 ... power_mw=114.99 ... setup_slack_ns=0.026061 hold_slack_ns=0.014106 ... logic_power_mw=19.637

and wrote its figures to ``runs/signoff.csv``. The rebuilt LEF and Liberty
views equal those of ``views/2.1``. A first start of the sign-off with both
``--record`` and ``--release`` was refused (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of its own``), so no run
with ``--release`` was made. One own check failed, the SDC check (section
2), and it passes on a later commit.

1 The port skew of record-2.1
=============================

Record-2.1 failed the clocks check on the port skew of ``line_clk`` at SS,
48.6 ps against 44.4 ps. The check compares each port register's arrival,
midway between early and late, with the mean over all 7,545 registers of the
clock, not over the port registers. The gated correlator branches put that
mean at 247.6 ps, and the branches of the 528 input registers came out at 199
to 218 ps. The flow's own extraction of that layout read the same spread
(48.3 ps against the sign-off's 48.6 ps), so each trial below was judged on
the flow's extraction of the routed block, in the build folder of main.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Port branches
     - Worst port register from the mean
     - Mean late arrival at the input registers
     - Line skew
   * - Record-2.1: 34 branches sized at placement for 233.1 ps, BUFx4 at least
     - 48.3 ps
     - 226.8 ps
     - 79.3 ps
   * - Every tap and every size tried, LVT and RVT sizes from BUFx2, 240 ps
     - 39.4 ps
     - 230.3 ps
     - 68.9 ps
   * - The same at 245 ps
     - 38.9 ps
     -
     -
   * - 51 branches of at most 16 registers
     - 39.2 ps
     -
     -
   * - Each branch sized again in the ECO stage against the extracted wires
     - 34.7 ps
     - 234.6 ps
     - 62.4 ps

The placement estimate read the branches 8 ps later than the extraction on
average, and the branches of 28 to 50 registers up to 10 ps earlier than the
small ones. Sizing against the extracted wires took the spread of the branch
means from 223 to 251 ps to 228 to 238 ps (late, at SS), apart from one
branch of 4 registers at 251 ps. The capture hold of record-2.1, +1.0 ps on
``ring_in_data[29]`` at FF, came from the ring inputs' reference: in capture
``scan_clk`` reaches the ring registers alone, whose mean lies 13.2 ps before
the mean over all registers that the flow's constraints take. The flow now
takes that minimum delay 15 ps early, and the worst hold of this run is
+14.1 ps.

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
     - line 289.9 ps insertion and 62.4 ps skew, host 266.2 and 30.8 ps at
       SS; line inputs 234.6 ps (+1.5 ps from release 1.2), host outputs
       242.6 ps (+1.0 ps), in ``func`` and ``capture``; 426 gates behind the
       controllers
   * - ``vt-check``
     - 5,033 SLVT of 59,195 instances, 8.50%; starting utilization 54.02%
   * - ``scan-shift``
     - 16 chains pass
   * - ``scan-capture``
     - 64 patterns, no unknown outside the shadow of 1,024 registers
   * - ``scan-capture-gates-fault``
     - the check fails in 64 of 64 patterns with 160 gated registers
       unloading unknown, as it must
   * - ``views-check``
     - 4,588 arcs at each corner, at most 0.71 ps optimistic at SS and
       0.34 ps at FF
   * - ``sdc-check``
     - **failed**: in ``shift`` at SS the stand-alone SDC put the host
       outputs' budgets 1.02 ps from the block's, over the 1 ps bound; every
       other mode and corner was within 1.0 ps
   * - ``lef-pin-check``
     - 1,186 pins equal to those of release 1.0
   * - ``clear-proof``, ``clear-case``
     - 34 tasks pass with the ratio free (631 s); both bench runs pass
   * - ``equivalence``, ``equivalence-routed``
     - the synthesized netlist equals the RTL, and the placed and routed
       netlists equal the synthesized one
   * - ``lock-mutant-proof``, ``evaluate-mutant-proof``
     - mutants 92, 106 and 108 and the correlator's field default proved
       equal, their near copies proved different (1,173 s for the second)
   * - ``reset-structure``, ``reset-structure-fault``
     - 4 asynchronously reset registers, all catch flops; the check fails on
       release 2.0's clear, as it must

The stand-alone SDC counted each port budget from the mean arrival of all
registers of its clock, while the block's constraints count from the register
nearest that mean (``-reference_pin``), whose arrival lay 1.02 ps from the
mean in ``shift`` at SS. Commit 0ff49a1 takes the reference register's early
and late arrival instead; on the same layout the SDC check then passed with
all 2,292 to 2,352 port slacks of each mode and corner within 0.81 ps, and
the Liberty views did not change.

3 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record-2.1
     - Record-2.1b
   * - Setup slack, worst mode, SS
     - +28.0 ps
     - +26.1 ps
   * - Hold slack, worst mode and corner
     - +1.0 ps (``capture``, FF)
     - +14.1 ps (every mode, FF)
   * - Port skew of ``line_clk`` at SS, limit 44.4 ps
     - 48.6 ps, 30 of 548 over
     - 34.3 ps
   * - Synthesized cells, routed instances
     - 49,946 and 59,083
     - 49,946 and 59,195
   * - ``power_mw`` and logic power
     - 115.00 and 19.66 mW
     - 114.99 and 19.64 mW
   * - Static IR drop
     - 0.42%
     - 0.42%

The worst setup path runs from lane 4's ``window_valid_q`` to
``u_lane[4].u_correlator.partial_q[3]``.

4 Mutants and coverage
======================

The design's own bench catches 28 of 30 drawn mutants and 16 of 20 in
control logic (bars 26 and 14), and covers 100% of lines and 99.3% of
branches. With the extra benches it catches 30 of 30 and 17 of 20. Mutant
13, the host half's copy of the line half's taken flag stuck at 1, is now
caught by the events bench's run ``reset_partner``, which restarts
``line_clk`` after a host reset taken while it was stopped in a clear and
finds a restart counted in ``SNAP_EVENTS``; it fails at 2 of its 24 stop
points. Mutants 92, 106 and 108 survive every bench and are proved equal by
the own proofs above.

5 Runs on later commits
=======================

These ran in the build folder of main, whose layout equals this run's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Result
   * - ``make -j 4 handoff views sdc-check``
     - 0ff49a1
     - SDC check passes, at most 0.81 ps apart; views unchanged
   * - ``make clear-proof FORMAL_THREADS=4``
     - 0ff49a1
     - 41 tasks pass with the ratio free (755 s): the harness's late models
       take the net that the RTL drives into each synchronizer, with seven
       properties that tie each such net to its register
   * - ``signoff run signoff/lunette_dsk.toml --only faults --out
       build/signoff/faults -j 4``
     - 5c28acc
     - ``PASS faults 10 of 10``: the eight faults of the clear and the two
       FIFOs that publish a pointer before the SRAM has read or written the
       slot
   * - ``make skew-sweep``
     - 9893e2c
     - 65 runs pass; the row boundaries 100/101, 127/128 and 128/129 of the
       specification's section 11.1 hold, and the first overflow comes at 121
       words (section 6)

6 Not run or not checked
========================

* No run with ``--release`` was made (section 1), and the sign-off's faults
  check of this run had the eight faults of commit 60a5d3d; the two FIFO
  faults ran in the ``--only faults`` run of section 5.
* The own clear proof of this run used the harness of commit 60a5d3d, whose
  late models took the FIFO pointers by register name; the proof of the new
  harness ran in section 5.
* The skew sweep saw no overflow at 118 to 120 words, where the
  specification's bound (E at most 9, or 10) allows one, and it cannot tell
  "every arm" from "some arm" at 122/123, because ``SNAP_OVERFLOW`` holds
  until a line reset and the bench reads it once.
* ``line_frees_after_read`` and ``no_overwrite`` still pass on both faults
  that publish a pointer early, because the chain lemmas, assumed at the first
  step, exclude the states that the early pointer reaches; bounded runs from
  power-up on the faults showed ``host_view_behind`` failing, but those runs
  are not part of the project's checks.
* The gate-level runs of the sign-off and the own gate-level benches ran the
  main bench; the events bench ran at RTL only.
