===============================================
Whole sign-off from a clean checkout (full-3)
===============================================

Run full-3 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 123a4b5 with an empty build folder. It wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed: both clock controller simulations, the reset
simulation, the clock report, the SLVT share (6.21%), the scan shift,
views-check, sdc-check and clear-proof. Against full-2, the die area is back
at 19,919 um2, setup slack is +31.0 ps (+24.1), hold +12.9 ps (+13.6) and
power 129.6 mW (129.1). The rebuilt and faults checks passed (3 of 3 and
5 of 5). A run with ``--release`` was not made.
