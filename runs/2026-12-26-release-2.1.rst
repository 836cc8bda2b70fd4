============================
Run release-2.1: release 2.1
============================

Run release-2.1 is the release run of release 2.1 on a clean checkout of
commit 29a239b with an empty build folder (2026-12-26, 16:44 to 18:30). That
commit carries the figures that run record-2.1b wrote to
``runs/signoff.csv``. ``make layout handoff THREADS=8`` rebuilt the block
from synthesis in 620 s, and its final DEF equals that of record-2.1b. The
sign-off then ran as ``signoff run signoff/lunette_dsk.toml -j 4 --release``
(5,492 s), and the own checks of ``make signoff`` and ``make skew-sweep`` ran
beside it in the same folder, one at a time with ``make -j 4`` (4,615 s). The
sign-off exited 0 and ended in

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       10 of 10 items passed, 269 s
   PASS  record       20 of 20 items passed, 0 s
   port_skew/func/SS/line_clk 0.034307 ns (at most 0.044445), u_lane[0].u_front.current_q[51]$_DFF_P_/CLK at 0.2136, mean 0.2479; 0 of 548 port registers over

Every own check passed.

1 Figures
=========

The record check found the run's figures equal to ``runs/signoff.csv``, and
the rebuilt LEF and Liberty views equal ``views/2.1``. The figures are those
of run record-2.1b: setup +26.1 ps and hold +14.1 ps worst over the modes,
port skew of ``line_clk`` at SS 34.3 ps, power 114.99 mW of which 19.64 mW is
logic, 49,946 synthesized cells and 59,195 routed instances, 0 router and DRC
violations. At the release bars coverage and mutants count the design's own
bench alone: 99.7% of lines, 98.6% of branches, 28 of 30 drawn mutants and 16
of 20 in control logic.

.. code-block:: text

   note: survivor 12 (all): rtl/lunette_dsk_arm.sv:97: u_arm.stop stuck at 0 in '~stop' ...
   note: survivor 13 (all): rtl/lunette_dsk_reset_sync.sv:35: u_fifo_clear.u_host_reset_sync.partner1_q ...
   note: survivor 91 (control): rtl/lunette_dsk_deskew.sv:191: 'restart_hold_q | skew_failed' stuck at 0 ...
   note: survivor 92 (control): rtl/lunette_dsk_lock.sv:384: u_lane[7].u_lock.marker_stage0 inverted ...
   note: survivor 106 (control): rtl/lunette_dsk_lock.sv:379: '~dropped' stuck at 1 ...
   note: survivor 108 (control): rtl/lunette_dsk_lock.sv:134: u_lane[0].u_lock.found inverted ...

Mutants 12 and 91 are caught by the second run of the main bench, and
mutant 13 by the events bench's run ``reset_partner`` (run record-2.1b,
which counts every bench). Mutants 92, 106 and 108 survive every bench and
are proved equal by ``make lock-mutant-proof`` and ``make
evaluate-mutant-proof``.

2 Own checks
============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``occ-gatesim``, ``occ-gatesim-routed``, ``reset-xsim``
     - pass
   * - ``clock-report``
     - with the sign-off's extraction of this run: line 293.8 ps insertion
       and 63.0 ps skew, host 267.6 and 31.5 ps at SS; line inputs 237.1 ps
       (+4.0 ps from release 1.2), host outputs 243.6 ps (+2.0 ps), in
       ``func`` and ``capture``
   * - ``vt-check``
     - 5,033 SLVT of 59,195 instances, 8.50%; starting utilization 54.02%
   * - ``scan-shift``, ``scan-capture``, ``scan-capture-gates-fault``
     - 16 chains pass; 64 patterns with no unknown outside the shadow of
       1,024 registers; the fault fails, as it must
   * - ``views-check``, ``sdc-check``
     - 4,588 arcs at each corner, at most 0.71 ps optimistic at SS and
       0.34 ps at FF; the stand-alone SDC's port slacks within 0.81 ps of the
       block's in every mode and corner
   * - ``lef-pin-check``
     - 1,186 pins equal to those of release 1.0
   * - ``clear-proof``, ``clear-case``
     - 41 tasks pass with the ratio free (1,469 s); both bench runs pass
   * - ``equivalence``, ``equivalence-routed``
     - pass
   * - ``lock-mutant-proof``, ``evaluate-mutant-proof``
     - mutants 92, 106 and 108 and the correlator's field default proved
       equal, their near copies proved different
   * - ``reset-structure``, ``reset-structure-fault``
     - 4 catch flops only; the check fails on release 2.0's clear
   * - ``skew-sweep``
     - 65 runs pass

Record-2.1b's clock report read the flow's own extraction (234.6 ps and
242.6 ps at the port registers), because it ran before the sign-off had
extracted the layout; this run's read the sign-off's.
