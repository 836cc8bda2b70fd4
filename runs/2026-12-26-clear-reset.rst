===================================================
FIFO read pointer and clear resets: proof and flow
===================================================

The change publishes to each FIFO's writer a copy of the read pointer that
advances at the host edge on which the SRAM reads the slot, and takes the
FIFO clear's resets on each half's own clock ("Lunette-DSK specification",
sections 3.5 and 3.6). With the read pointer published at the edge that loads
the read, a writer whose host clock had stopped after that edge could fill
the slot being read, and one lane of an output word then carried a stream
word 128 positions later than the others. With the clear's registers reset
asynchronously by the combined reset, a reset of one side reached the read
enables, the pointers and the write enable of the other side between its
clock edges. The runs below were made on the commits named in each row, in a
session's build folder, not from a clean checkout.

1 Runs
======

The runs and their results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Commit
     - Result
   * - clear-reset-1
     - deffffa
     - ``make clear-proof FORMAL_THREADS=6``: 34 of 34 tasks pass with the
       clock ratio free. PDR proved the handshake in 848 s, the short reset
       in 1014 s and the settled copies in 607 s, and each of the 31 pointer
       tasks passed by induction within the first minute. Wall time 17 min.
   * - clear-reset-faults
     - 9fb4aca
     - ``make clear-rule`` with each of the eight fault patches in a copy of
       the project: each fails the property its entry names. With the line
       half catching ``line_rst_n`` alone, ``pointers_cleared`` is proved.
       ``signoff run --only faults`` on b879f25: 8 of 8 items pass.
   * - clear-reset-structure
     - d6743b8
     - ``make reset-structure``: 1154 registers traced, 4 asynchronously
       reset, all catch flops, pass. ``make reset-structure-fault``: the
       check fails on the reset structure of release 2.0 with 14
       asynchronously reset registers and 180 offences, and the target
       passes.
   * - clear-reset-flow
     - b879f25
     - ``make gate check equivalence THREADS=4``, ``make ci-early``, ``make
       final THREADS=4`` and the sign-off's crossings, bench and faults
       checks, each alone, as listed below.

The bench of the clear (``make clear-case``) and the proof's fault with
writes that ignore the full flag (``make clear-pointer-fault``) passed on
deffffa.

2 Flow
======

The figures of run clear-reset-flow are listed below beside those of release
2.0: the same make targets on a copy of db88f8f for the figures up to
placement, and runs record-2.0 and release-2.0 for the chains and the
sign-off's slacks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - clear-reset-flow
   * - Clock gates inferred by synthesis
     - 330 for 2,751 bits
     - 330 for 2,751 bits
   * - Asynchronous reset flops, with scan multiplexers
     - 16
     - 4
   * - Scan flops at placement
     - 9,745
     - 9,829
   * - Floorplan check
     - 42 passed
     - 42 passed
   * - Placement gate
     - 0 failures
     - 0 failures
   * - Setup slack at placement, line_clk, estimated wires
     - +44.1 ps
     - +109.8 ps
   * - Equivalence, RTL to synthesis and synthesis to placement
     - not run on the copy
     - pass
   * - Early sign-off (lock, placement, constrained, exceptions, sdc)
     - not run on the copy
     - 5 passed
   * - Chains: line, host (flops), longest chain
     - 7,518, 1,909, 637
     - 7,522, 1,977, 659
   * - Setup and hold slack of the flow's final stage, SS and FF
     - sign-off: +25.7 ps, +13.5 ps
     - flow report: +13.4 ps (line_clk), +13.8 ps
   * - Sign-off crossings
     - pass
     - 19 of 19 items pass
   * - Sign-off lock, design and bench
     - pass
     - pass, 503.9 Gb/s, 11 host cycles
   * - Sign-off coverage, lines and branches, own bench
     - 99.7%, 98.6%
     - 99.7%, 98.6%
   * - Sign-off mutants, all and control, own bench
     - 29 of 30, 15 of 20
     - 27 of 30, 15 of 20

The worst setup path of the final stage runs from ``u_lane[7].u_lock.group_q``
into the correlator's partial sums, the path kind that was also the worst in
release 2.0. The scan shift through all 16 chains (``make scan-shift``), the
scan capture simulation with 64 patterns (``make scan-capture``, shadow 1,024
and no other unknown) and the four-state reset simulation on the synthesized
netlist (``make reset-xsim``) passed on this layout.

The mutant draw moved with the new RTL. The survivors of every bench are
mutants 2 and 13 of the whole draw and 92, 106, 107 and 109 of the control
draw, where release 2.0 had 92, 107 and 108. Mutants 2, 92, 106 and 107 are
the changes that the own proofs of release 2.0 prove equal (the correlator's
field default, the tracker's lane word flag, ``~dropped`` and ``found``); the
sign-off's own proof left mutant 2 undecided in this run. Mutant 109,
``rst_n`` inverted in the tracker's ``tracking_next`` of lane 1, lies
outside this change and was not looked into. Mutant 13 is in this change:
``partner1_q`` of the host half's reset synchronizer stuck at 1, so that the
host half leaves its reset without waiting for the line half to take it. No
bench run shows it, and the proof does: on a copy with the mutant, ``make
clear-rule`` fails ``write_zeroed_while_host_busy``,
``read_zeroed_while_line_busy`` and ``line_read_pointer_fresh``.

3 Not run or not verified
=========================

* The sign-off's timing, clocks, electrical, power, IR, DRC, LVS, views and
  record checks were not run on this layout, so the final stage's slacks
  above are the flow's own figures, not the sign-off's.
* ``make lock-mutant-proof``, ``make evaluate-mutant-proof`` and ``make
  arm-mutant-confined`` were not run again; the RTL they read is unchanged.
* The crossings check takes the reset ports into the second catch flop of
  each half on the entry's reason alone (other/host_rst_n and
  other/line_rst_n), because that flop holds itself and is read by the other
  half.
* The new properties ``line_frees_after_read`` and ``no_overwrite`` were not
  seen to fail on a FIFO that publishes the read pointer at the edge that
  loads the read; their pointer tasks assume the coherence of the published
  copy, which such a FIFO breaks.
* That a reset of one side alone counts no restart, also while the other
  side's clock is stopped, rests on the argument of "Lunette-DSK
  specification", section 3.6 (the host half stays busy from its reset to
  the end of the clear that follows it). It is not a property of the proof,
  and the bench runs that stop a clock were not read for the count.
