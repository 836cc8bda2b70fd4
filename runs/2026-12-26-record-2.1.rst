===========================
Run record-2.1: release 2.1
===========================

Run record-2.1 is the sign-off of release 2.1 on the build folder of main at
commit 56e7206 (2026-12-26). The layout was built there by ``make layout
handoff`` from synthesis after the last change to the RTL and the flow, and
its final DEF has the checksum afc1adf0.... The sign-off ran as ``signoff run
signoff/lunette_dsk.toml -j 4 --record`` (98 minutes). The own
checks of ``make signoff`` ran beside it in the same build folder, one at a
time in the order of ``OWN_CHECKS``, except the clear's proof and the
evaluate mutant proof, which ran on their own from 11:04 and 11:30 on the
same sources, because together they take about an hour. The sign-off ended
in

.. code-block:: text

   SIGNOFF FAIL lunette_dsk (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record
   fail port_skew/func/SS/line_clk: 0.048595 ns (at most 0.044445), u_lane[0].u_front.current_q[51]$_DFF_P_/CLK at 0.1991, mean 0.2477; 30 of 548 port registers over
   fail port_skew/capture/SS/line_clk: (the same)
   figures: ... synth_cells=49946 ... power_mw=115 setup_slack_ns=0.027973 hold_slack_ns=0.001038 ... logic_power_mw=19.658

and wrote its figures to ``runs/signoff.csv``. The rebuilt LEF and Liberty
views equal those of ``views/2.1``, and the logic power goal (at most
24.0 mW) passed at 19.66 mW.

1 Runs before this one
======================

A first sign-off of release 2.1 (``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 100b140) was stopped after its sign-off checks up
to ``mutants`` had passed, because the floorplan check failed on that
layout: the starting utilization was 55.12%, outside 54.0% +- 0.5%, and one
correlator clock gate lay 12.6 um from its registers. The netlists of the
two repair branches explained the first: with the FIFO and clear repairs
alone it was 54.01%, with the front end and tracker repairs alone 54.91%,
and the correlators' area had grown by 196 um2 (5%) with their RTL
unchanged. The front end formed the window's valid as an AND of two
registers, and synthesis then mapped the correlators with larger cells.
With the valid as a register of its own (commit bb6a189) the utilization is
54.02%. The gate was held in place during repair while its registers moved,
and the placement stage now moves each correlator gate to its registers'
box after repair (commit 3c22584); the farthest then lies 0.6 um from them.

2 Own checks
============

The table lists the own checks in the order of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``occ-gatesim``, ``occ-gatesim-routed``
     - 48 captures, 2 pulses each, no glitch, on the controller alone, the
       synthesized block and the routed netlist at SS and FF
   * - ``reset-xsim``
     - no control output unknown after resets of 16 line, 16 host and 8
       ring cycles from unknown registers, on the synthesized netlist
   * - ``clock-report``
     - line 294.1 ps insertion and 79.3 ps skew, host 268.9 and 31.2 ps at
       SS; line inputs 226.8 ps (-6.3 ps from release 1.2), host outputs
       245.2 ps (+3.6 ps), in ``func`` and ``capture``; 426 gates behind the
       controllers
   * - ``vt-check``
     - 5,192 SLVT of 59,083 instances, 8.79%; starting utilization 54.02%
   * - ``scan-shift``
     - 16 chains pass (12 line chains of 628 or 629 flops, 3 host chains of
       659, 1 ring chain of 334)
   * - ``scan-capture``
     - 64 patterns, no unknown outside the shadow of 1,024 registers, 426
       gates given their enable
   * - ``scan-capture-gates-fault``
     - the check fails in 64 of 64 patterns with 160 gated registers
       unloading unknown, as it must
   * - ``views-check``, ``sdc-check``
     - 4,588 arcs at each corner, at most 0.68 ps optimistic at SS and
       0.31 ps at FF; port budgets of the stand-alone SDC within 0.73 ps of
       the block's
   * - ``lef-pin-check``
     - 1,186 pins equal to those of release 1.0
   * - ``clear-proof``
     - 34 tasks pass with ``test_mode`` at 0 and the ratio free (run of its
       own, 1,592 s with four jobs)
   * - ``clear-case``
     - both bench runs pass (counterexample, ratio_sweep)
   * - ``equivalence``, ``equivalence-routed``
     - the synthesized netlist equals the RTL, and the placed and routed
       netlists equal the synthesized one, through the clock gates
   * - ``lock-mutant-proof``
     - mutant 108 (``found`` inverted in lane 0's bad count) proved equal at
       the tracker's ports, and its near copy proved different
   * - ``evaluate-mutant-proof``
     - mutants 92 and 106 and the correlator's field default proved equal,
       the two near copies proved different (run of its own, 1,804 s with a
       job for each task)
   * - ``reset-structure``, ``reset-structure-fault``
     - 4 asynchronously reset registers, all catch flops, and no other
       register takes their output; on release 2.0's clear the check fails
       with 14 such registers and 180 offences, as it must

3 Figures
=========

The sign-off's figures of this run against release 2.0's (run record-2.0) are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, worst mode, SS
     - +25.7 ps
     - +28.0 ps
   * - Hold slack, worst mode and corner
     - +13.5 ps
     - +1.0 ps (``capture``, FF)
   * - Port skew of ``line_clk`` at SS, limit 44.4 ps
     - within the limit
     - 48.6 ps, 30 of 548 port registers over
   * - Synthesized cells, routed instances
     - 49,779 and 58,579
     - 49,946 and 59,083
   * - ``power_mw`` and logic power
     - 114.97 and 19.63 mW
     - 115.00 and 19.66 mW
   * - Static IR drop
     - 0.42%
     - 0.42%

The port skew check of the sign-off compares each port register's clock
arrival with the mean of all 548 that it counts for ``line_clk``, and the
clock report of the own checks gives 528 line input registers a mean of
226.8 ps, within 10 ps of release 1.2's 233.1 ps. Why the sign-off's mean is
247.7 ps, which registers it counts beyond the 528, and why the hold slack
fell to +1.0 ps were not read in this session. The failing item and the hold
margin are open, and ``signoff/pending`` lists nothing, so the verdict
stays FAIL.

4 Mutants and coverage
======================

The design's own bench, which binds at a release, catches 28 of 30 drawn
mutants and 16 of 20 in control logic (bars 26 and 14), and covers 99.7% of
lines and 98.6% of branches. With the extra benches it catches 29 of 30 and
17 of 20. The events bench's four runs each fail on release 2.0 and pass
here. The sign-off lists four survivors of every bench:

.. code-block:: text

   note: survivor 13 (all): rtl/lunette_dsk_reset_sync.sv:35: u_fifo_clear.u_host_reset_sync.partner1_q stuck at 1
   note: survivor 92 (control): rtl/lunette_dsk_lock.sv:384: u_lane[7].u_lock.marker_stage0 inverted ...
   note: survivor 106 (control): rtl/lunette_dsk_lock.sv:379: '~dropped' stuck at 1 ...
   note: survivor 108 (control): rtl/lunette_dsk_lock.sv:134: u_lane[0].u_lock.found inverted ...

Mutants 92, 106 and 108 are release 2.0's 92, 107 and 108, which the own
proofs show equal (section 2). Mutant 13 lets the host half of the clear
leave its reset without waiting for the line half to take it. With it
planted (the host half's partner input tied to 1), ``make clear-rule`` passed
``write_zeroed_while_host_busy``, ``read_zeroed_while_line_busy`` and
``line_read_pointer_fresh`` in runs on this machine, so the proof does not
show it to break a property, and no bench or proof kills it. It stays a
survivor.

5 Not run or not checked
========================

* No run with ``--release`` was made, and the run is on the build folder of
  main, not on a clean checkout: the layout, views and sign-off come from the
  stages that ``make`` rebuilt there after the last change of the RTL and the
  flow.
* The clear's proof and the evaluate mutant proof ran in runs of their own,
  started from the same sources before the sign-off, not in the loop of
  ``make signoff``.
* Continuous integration on commit 56e7206 passed in 29 minutes beside this
  run; it was not timed alone on the machine.
* The reference model was not changed for the repairs of the front end and
  the lock tracker.
* The gate-level runs of the sign-off and the own gate-level benches ran the
  main bench; the events bench ran at RTL only.
