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
