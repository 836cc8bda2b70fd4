=====================
Lunette-DSK run table
=====================

Each row is one run of the flow that decided something. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and the specification's setup
uncertainty, on estimated wires. The worst figure over the clocks is given,
with the clock. Hold, overflow and DRC count are blank until the stage that
measures them has run.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 12 10 8 8 6 10 10

   * - Run
     - Commit
     - Stage
     - Offsets
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - sizing-8
     - d9e5817
     - placement
     - 8
     - +63.4 line
     - 0
     -
     -
     -
     - 8,577
   * - sizing-9
     - d9e5817
     - placement
     - 9
     - +48.8 line
     - 0
     -
     -
     -
     - 8,946
   * - sizing-10
     - d9e5817
     - placement
     - 10
     - +51.3 line
     - 0
     -
     -
     -
     - 9,198
   * - sizing-12
     - d9e5817
     - placement
     - 12
     - +41.1 line
     - 0
     -
     -
     -
     - 9,667
   * - sizing-16
     - d9e5817
     - placement
     - 16
     - +56.7 line
     - 0
     -
     -
     -
     - 10,719
   * - place-12
     - 28ba9bc
     - placement
     - 12
     - +38.9 line
     - 0
     -
     -
     -
     - 9,668

The sizing runs used the flow constraints of their time, before the test
inputs were timed from ``scan_clk``. Cell area is the synthesized area,
including the SRAMs.
