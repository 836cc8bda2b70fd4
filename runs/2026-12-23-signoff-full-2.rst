===============================================
Whole sign-off from a clean checkout (full-2)
===============================================

Run full-2 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 4a1e642 with an empty build folder, on eight threads for the flow and
four for the sign-off. It took 83 minutes. The layout carries the denser grid
and the feed model of the power grid record, the flow constraints equal to
the sign-off modes, the repair stage on the routed block and the hand-off
views. It wrote ``runs/signoff.csv``.

1 Result
========

The verdict and the failing items are quoted below.

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 19937 (at most 19919)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row lunette_dsk:record: remove the row
   SIGNOFF FAIL lunette_dsk (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, levels, faults

Every other check passed, timing of the three modes at SS and FF among them.
The project's own checks run by ``make signoff`` passed (both clock
controller simulations, the reset simulation, the clock report, the SLVT
share and the scan shift).

2 Cause and fix
===============

The floorplan derived the core from the synthesized cell area at 54%
utilization. The flow constraints of commit 7359073 changed synthesis by
about 150 cells, so the core grew to 175.770 um and the die to 19,937 um2,
past the outline fixed at RTL freeze. The floorplan now places exactly 407
rows of 3252 sites, the frozen core of 175.608 x 109.890 um, and the
utilization moves instead (54.06% on the same netlist). That floorplan was
run once, but no whole sign-off has run on it. The record row is removed,
since the run recorded its figures.

3 Figures
=========

The main figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1
     - full-2
   * - Setup slack, worst mode and corner
     - +98.9 ps
     - +24.1 ps
   * - Hold slack, worst mode, FF
     - +10.8 ps
     - +13.6 ps
   * - Static drop, worse rail
     - 3.24%
     - 0.62% (4.33 mV)
   * - Power, line-rate workload
     - 130.7 mW
     - 129.1 mW
   * - Die area
     - 19,919 um2
     - 19,937 um2
   * - Router violations
     - 0
     - 0

Setup slack fell from +98.9 to +24.1 ps. The worst path was not read in this
run, and its database no longer exists, so the fall cannot be traced to a
path of full-2 itself. On the layouts that followed (full-4, release-1 and
rerun-1, +31.0 ps) the worst setup path runs from the lock group select of
lane 5 into the correlator's adder, 794 ps of logic, launched 36 ps after its
capture register on the same tree, less 20 ps of reconvergence credit.
Between full-1 and full-2 the grid over the SRAM field was made denser and
the flow constraints were made equal to the sign-off modes, which changed
synthesis by about 150 cells. Which of these moved the worst path is not
known.

4 Not run
=========

The proof of the FIFO clear handshake and its five faults, and the new bench
runs beyond the skew bounds, were not part of this run. No whole run has
passed, and ``--release`` was not run.
