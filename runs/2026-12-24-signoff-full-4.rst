===============================================
Whole sign-off from a clean checkout (full-4)
===============================================

Run full-4 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 178fabc with an empty build folder, on a new machine of the same kind.
The layout stages and the views took about five minutes, the sign-off run
43 minutes and the own checks 10 minutes.

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed: both clock controller simulations, the reset
simulation, the clock report, the SLVT share (6.21%), the scan shift,
views-check, sdc-check and clear-proof. The ``runs/signoff.csv`` that the run
wrote is byte for byte the one committed from full-3, and the rebuilt check
found the committed LEF and Liberty views equal to the ones just built.

1 Figures
=========

The figures below are read from the run's report and own check outputs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - full-3
     - full-4
   * - Setup slack, worst (``func`` and ``capture`` at SS)
     - +31.0 ps
     - +31.0 ps
   * - Hold slack, worst (``shift`` at FF)
     - +12.9 ps
     - +12.9 ps
   * - Static drop, worse rail
     - pass
     - 0.58% (4.0 mV)
   * - Power, line-rate workload
     - 129.6 mW
     - 129.6 mW
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Timing views, most optimistic arc at SS and FF
     - 0.41 ps, 0.22 ps
     - 0.41 ps, 0.22 ps
   * - Stand-alone SDC, largest difference
     - 0.57 ps
     - 0.57 ps

The mutant check notes that the control draw reaches 90.0% by the design's own
bench alone, which is what binds at a release, and the coverage and mutant
checks were also run with the release's rule of no second bench on a copy of
the configuration: lines 99.4%, branches 98.2%, mutants 29 of 30 and 18 of 20.

2 Clock arrivals at the port registers
======================================

The clock report gained rows for the 520 registers behind ``line_data`` and
``line_valid`` and the 521 registers ahead of the host outputs. They were
run on the routed database and sign-off parasitics of full-4 in ``func`` and
``capture`` at SS and FF, before the change was committed:

.. code-block:: text

   mode    corner domain side     clock    registers early_min_ps late_min_ps late_mean_ps late_max_ps
   func    slow   line   inputs   line_clk       520        194.4       229.6        233.1       235.7
   func    slow   host   outputs  host_clk       521        203.0       238.5        241.6       244.5
   func    fast   line   inputs   line_clk       520        129.2       150.6        153.3       155.7
   func    fast   host   outputs  host_clk       521        136.6       158.8        162.7       166.7

``capture`` gives the same figures. With the host outputs expected on
``line_clk`` the report ended in ``clock_report func slow: FAIL`` with one
error line for each register.

3 Pin tables
============

``make pin-check`` compares the pin tables of the integration notes with the
committed abstract. It passed on the notes as committed and failed on a copy
with one pitch changed from 0.240 um to 0.241 um.

4 Not run
=========

The release run was not part of full-4, and nothing in the layout was
changed.
