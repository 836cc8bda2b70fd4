===============================
Whole sign-off run full-1
===============================

The installed sign-off command in full (``signoff run
signoff/lunette_dsk.toml -j 4``) on the routed layout of run route-4, whose
scripts are those of commit 8f02ffc. The run took 62 minutes, most of it in
the clock audit of each mode.

1 Results
=========

Every check passes except the static IR drop, the project's goal of 1.0%
drop, and the figure record, which was not written. The verdict line is::

   SIGNOFF FAIL lunette_dsk (not signed off): 26 passed; failed: ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's lines for the drop are::

   FAIL  ir           0 of 2 items passed, 1586 s
           fail drop/VDD: 2.8771 % (at most 2.5), 20.1 mV at clkbuf_sram_12 (139.077, 108.81)
           fail drop/VSS: 3.2431 % (at most 2.5), 22.7 mV at clkbuf_sram_12 (139.077, 109.08)

The table lists the checks in the order they finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design
     - pass
   * - equiv, lvs, grid, crossings, macros, rtl
     - pass
   * - power, parasitics, electrical, slack, corners, routing
     - pass
   * - ir
     - fail, 2.88% on VDD and 3.24% on VSS
   * - bench, coverage, drc, gatesim, mutants
     - pass
   * - exceptions, clocks, constrained, sdc
     - pass
   * - goals
     - fail, ``ir_drop_pct`` 3.24 against the block's 1.0
   * - record
     - fail, no ``runs/signoff.csv`` yet
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable (no antenna rules in the kit, nothing frozen, no
       rebuilt view, one level, no planted fault)

Its main figures are 57,041 placed cells without taps and fill, 8,835 um2 of
cell area, 58.0% utilization, 130.7 mW from the line-rate workload, setup
slack +98.9 ps, hold slack +10.8 ps and 388 mm of signal wire.

2 Cause of the drop
===================

The drop was mapped from the analysis's voltage file in tiles of 15 x 10 um.
Over the lane bands it stays between 2 and 7 mV. Over the SRAM field it rises
to 12 to 20 mV, and highest at the north row. The eight SRAMs draw 6 mW each
(8.6 mA at 0.7 V) through their M4 supply bars. The fine M5 straps over each
macro hand that current to the core's M6 straps, which are 0.288 um wide and
5.4 um apart, and from there to M7 straps 10.8 um apart and fed every 20 um.
The path from each macro to the feed points is therefore narrow where the
current is largest.

The next fix is a denser M6 and M7 grid over the SRAM field, with wider M6
straps there, judged on the drop map before routing. It was not made in this
session, so the item stands in the pending list with its figure.

3 Not checked
=============

The drop was analysed with the SRAMs' 6 mW as the specification sets, and
the SRAM timing rests on the macro's typical view with the 10% derate, so the
IR and SRAM path figures are estimates. No second whole run was made on a
changed layout.
