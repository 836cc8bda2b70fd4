======================================
Functional ECO of the FIFO clear (1.1)
======================================

Run eco1-1 is ``make eco1-layout THREADS=8`` on the patched sources of
``eco/eco1.patch`` (commit 802914e) and the release 1.0 routed database as
``make layout`` rebuilt it in this session. It took 3 minutes 20 seconds from
an empty ``build/eco1/flow``.

1 Start
=======

The database of run release-1 no longer exists, so the rebuild was checked
against what is committed. ``make layout`` on this machine rebuilt the
release 1.0 layout in 3 minutes 43 seconds from the committed sources, which
have not changed since run rerun-1, whose record check found its 19 main
figures equal to ``runs/signoff.csv`` and whose rebuilt views equal the
committed ones. The ECO starts from this DEF:

.. code-block:: text

   ffe7104037fed1f65277230b48a9e41761033e40e79a637bc1b404b2ac073946  build/flow/final/lunette_dsk.def

2 The stage
===========

Synthesis of the patched RTL uses the block's script unchanged, with only the
asynchronous-reset flop (``DFFASRHQNx1``) freed. ``flow/eco1_cones.py``
pairs registers by name between the release 1.0 netlist and the new one, and
compares the nets of both over 8,192 random patterns to find what changed.
Registers only in the new netlist are added, those only in the old one
removed, and an old scan flop whose loads read the same as a new flop's
output is replaced by it, so that the eight FIFOs and the arm keep their
inputs. The fan-in cones of the changed registers are copied from the new
netlist, and the gates that go dead are removed. ``flow/eco1_patch.tcl``
places the new cells in free sites beside the clear logic with every other
cell locked, puts each new register on the nearest leaf of its own clock
tree, stitches each new scan flop into the nearest chain just ahead of a scan
flop of its own domain (never as the end of a chain), and keeps the 16
asynchronous-reset registers off the chains. ``flow/eco1_route.tcl``
reroutes only the nets whose pins changed, repairs hold, slew and
capacitance on them with every other cell held, refills and writes the GDS.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - eco1-1
   * - Cells added (16 asynchronous-reset flops, 8 scan flops, 42 gates, 8 repair buffers)
     - 74
   * - Cells removed
     - 78
   * - Cells resized, cells moved
     - 0, 0
   * - Nets rerouted, nets removed
     - 155, 71
   * - Fill cells changed
     - 962
   * - Scan chains changed (length)
     - 8 (623), 11 (612), 12 (635), 13 (629)

The scan shift simulation passes on all 16 chains of the ECO netlist.

3 Timing
========

The stage's own reports give the figures below (ps), against release 1.0 on
the same reports.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0
     - eco1-1
   * - Setup, func, SS, line_clk
     - +22.0
     - +22.0
   * - Setup, func, SS, host_clk
     - +207.8
     - +80.4
   * - Hold, func, FF
     - +13.7
     - +13.7
   * - Hold, shift, FF
     - +13.7
     - +13.7
   * - Hold, capture, FF
     - +13.6
     - +13.5

The host setup margin fell because the recovery check from the reset inputs
to the host side's reset synchronizer is now the worst host path. It needs no
timing exception.

4 Sign-off
==========

Run eco1-full-1 (``signoff run signoff/lunette_dsk_eco1.toml``) on this
layout failed crossings, parasitics, power, drop, goals, one fault entry and
the record. The twelve new bus-bit registers had been created with plain
brackets, while the database keeps the escaped brackets of release 1.0, so
the written netlist read them as bus bits apart from their wires (45 nets
without parasitics, and power and drop stopped). The patch now escapes them
(run eco1-2, the same layout: both DEFs are equal once the escapes are
removed). Run eco1-full-2, with ``--record``, then ended as below.

.. code-block:: text

   FAIL  faults       6 of 8 items passed, 136 s
           fail clear_cleared_before_zero: the command exited with 2 and did not print 'lunette_dsk_clear_harness.host_write_pointer_fresh'
           fail clear_resume_before_host_copy: the command exited with 2 and did not print 'lunette_dsk_clear_harness.line_read_pointer_fresh'
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lunette_dsk_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

Each fault made the handshake proof fail, but with every property in the
task the proof reports whichever failing property it reaches first, and
that varied between runs eco1-full-1 and -2. Each fault entry now proves
only the property it names (``make eco1-clear-rule``), and ``--only faults``
then passed 8 of 8. The whole configuration was not run again after that
change.

The sign-off's figures of eco1-full-2 against run release-1 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1
     - eco1-full-2
   * - Setup, worst mode, SS
     - +31.0 ps
     - +31.0 ps
   * - Hold, worst mode and corner (shift, FF)
     - +12.9 ps
     - +12.9 ps
   * - Hold, func and capture, FF
     - not in its record
     - +13.4 ps, +13.0 ps
   * - Slew, capacitance, fanout
     - met
     - met (electrical 19 of 19)
   * - Clock skew and port skew
     - not in its record
     - 23.7 ps, 14.8 ps
   * - Static drop, worse rail
     - 0.58%
     - 0.58% (4.03 mV)
   * - Power, line-rate workload
     - 129.6 mW
     - 129.6 mW
   * - Synthesized cells
     - 50,489
     - 50,359
   * - Mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - Line and branch coverage
     - 99.4%, 98.2%
     - 100.0%, 98.9%

The frozen check passes: pins, pin order, outline, placement and clock tree
are kept, with the cells of the old clear and its hold buffer ``hold14482``
excepted. It counts 74 cells added, 78 removed, none resized or moved, and
226 nets rerouted (the stage itself counts 155, leaving out nets that only
lost a pin).

5 DRC windows
=============

``flow/eco1_windows.py`` finds 44 windows of the die that hold an added cell
or a wire of a rerouted net. Seeds 1, 4, 6, 7, 9, 13, 17 and 23 of the DRC
draws on release 1.0 covered them, so they were drawn again on the ECO
layout (``signoff run signoff/lunette_dsk_eco1.toml --only drc --seed N -j 3
--out ...``), with seeds 25, 26 and 27 in search of the 18 windows that no
draw of release 1.0 checked. Every draw passed (``PASS drc 3 of 3``, 11 to
14 minutes each). These 18 windows stayed unchecked:

.. code-block:: text

   0,2 10,0 10,1 10,6 11,0 11,11 12,10 12,11 13,0 13,1 13,8 13,11 14,10
   15,0 15,11 16,0 16,1 16,11

They are in none of the 28 draws so far (seeds 1 to 27 and the default), on
either layout. No own DRC of these windows was run.

Correction. An earlier text of this section said that all 44 ECO windows
were checked. That was wrong. Five of the 44 windows are among the 18 above
(10,0, 10,1, 11,0, 13,0 and 13,1); 10,1 and 13,0 hold the added buffers
``eco1_load_slew15485`` and ``eco1_load_slew15482``, and the other three hold
rerouted wires. The draws checked 39 of the 44 ECO windows. The window map of
``flow/drc_window_map.py`` showed it, set beside ``flow/eco1_windows.py`` on
the DEFs of run release-1.1. Seeds 6 and 7 on the ECO layout also read the
DEF of run eco1-1 (checksum d7af8172...), not that of eco1-full-2.
