=================================
Trial synthesis and offset sizing
=================================

Runs sizing-8 to sizing-16, at commit d9e5817, through global placement.

1 Purpose
=========

The sizing rule sets ``SEARCH_OFFSETS`` within 8 to 32 so that the block
comes nearest 50,000 placed instances. The first synthesis at the planned 16
offsets gave 57,978 cells, well above the plan, so four smaller values were
placed as well.

2 Results
=========

Each value was synthesized from a copy of the package and placed on an
outline derived at 54% starting utilization. The placed count below leaves
out the eight SRAMs and the tap cells, as the sign-off's ``placed_cells``
figure does.

.. list-table::
   :header-rows: 1

   * - Offsets
     - Synthesized cells
     - Placed, with taps
     - Placed, without taps
     - line_clk WNS (ps)
     - host_clk WNS (ps)
   * - 8
     - 42,414
     - 47,195
     - about 43,500
     - +63.4
     - +310.9
   * - 9
     - 44,910
     - 49,871
     - 46,100
     - +48.8
     - +260.7
   * - 10
     - 45,668
     - 51,533
     - 47,732
     - +51.3
     - +251.9
   * - 12
     - 50,351
     - 55,695
     - 51,768
     - +41.1
     - +290.7
   * - 16
     - 58,076
     - 64,249
     - 60,207
     - +56.7
     - +254.8

3 Decision
==========

Twelve offsets give 51,768 placed instances, 1,768 above the plan, against
2,268 below it at ten, so ``SEARCH_OFFSETS`` is set to 12. A full search then
takes six groups, the last based at bit 52. Every value placed with positive
slack, so timing did not decide the choice. The clock tree, scan stitching
and hold repair will add instances after this count.

4 Not checked
=============

The count at 8 offsets without taps is estimated from the tap count of the
neighbouring runs. No value was routed.
