=============================
Lunette-DSK integration notes
=============================

1 Design
========

Lunette-DSK is the lane deskew and alignment-lock engine of one 400G half of
the coherent DSP, and the chip carries two instances. Each instance takes eight
64-bit lanes from the demapper on ``line_clk`` (1.125 GHz) at its west edge,
aligns them to their markers, absorbs the skew between them in eight two-clock
SRAM FIFOs, and delivers one 512-bit word per ``host_clk`` (1.0 GHz) cycle to
the FlexO deframer at its east edge. It is configured through the register ring
(``ring_clk``, 250 MHz) at its south edge and tested on ``scan_clk`` (100 MHz).
The block is one flat ASAP7 partition named ``lunette_dsk`` with about 50,000
placed instances and eight ``fakeregfile_128x64`` SRAMs.

The ports, the line format and the registers are specified in "Lunette-DSK
interface", and the design in "Lunette-DSK specification".

2 Placement at the top
======================

The block is a rectangle of about 1.6:1, wide to tall. Its outline is fixed at
RTL freeze from the trial synthesis area. The RTL is frozen with a core of
175.608 x 109.890 um and a die of 177.768 x 112.050 um, a margin of 1.08 um on
every side.

The block is placed with its west edge facing the demapper, its east edge
facing the deframer and its southwest corner towards the clock generator. Both
fast clocks enter at the southwest corner, beside the two clock controllers.
The east outputs and the north lanes are therefore most of the block away from
the clock entry, and the longest clock tree runs about 150 um east and 100 um
north.

The signal pins are listed below by edge. Each position is the centre of the
pin along its edge above or to the right of the block's origin, the lower left
corner of the die, and each pin is 0.024 um wide and 0.084 um deep. The west
and east pins lie in one band per lane, with ``line_valid[i]`` at the foot of
band i, ``host_lock[j]`` at the head of band j and ``host_valid`` between bands
3 and 4. The tables are written by ``flow/pin_table.py`` from the committed
abstract, and CI checks that they equal it (``make pin-check``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 14 14 12

   * - Pins
     - Edge
     - Layer
     - Count
     - First (um)
     - Last (um)
     - Pitch (um)
   * - ``line_valid[7:0]``
     - West
     - M4
     - 8
     - 1.164
     - 97.356
     - 13.728 to 13.776
   * - ``line_data[63:0]``
     - West
     - M4
     - 64
     - 1.404
     - 14.700
     - 0.192 to 0.240
   * - ``line_data[127:64]``
     - West
     - M4
     - 64
     - 15.132
     - 28.428
     - 0.192 to 0.240
   * - ``line_data[191:128]``
     - West
     - M4
     - 64
     - 28.860
     - 42.204
     - 0.192 to 0.240
   * - ``line_data[255:192]``
     - West
     - M4
     - 64
     - 42.588
     - 55.932
     - 0.192 to 0.240
   * - ``line_data[319:256]``
     - West
     - M4
     - 64
     - 56.364
     - 69.660
     - 0.192 to 0.240
   * - ``line_data[383:320]``
     - West
     - M4
     - 64
     - 70.092
     - 83.388
     - 0.192 to 0.240
   * - ``line_data[447:384]``
     - West
     - M4
     - 64
     - 83.820
     - 97.116
     - 0.192 to 0.240
   * - ``line_data[511:448]``
     - West
     - M4
     - 64
     - 97.548
     - 110.844
     - 0.192 to 0.240
   * - ``host_data[63:0]``
     - East
     - M4
     - 64
     - 1.164
     - 14.508
     - 0.192 to 0.240
   * - ``host_lock[7:0]``
     - East
     - M4
     - 8
     - 14.700
     - 110.844
     - 13.728 to 13.776
   * - ``host_data[127:64]``
     - East
     - M4
     - 64
     - 14.940
     - 28.236
     - 0.192 to 0.240
   * - ``host_data[191:128]``
     - East
     - M4
     - 64
     - 28.668
     - 41.964
     - 0.192 to 0.240
   * - ``host_data[255:192]``
     - East
     - M4
     - 64
     - 42.396
     - 55.692
     - 0.192 to 0.240
   * - ``host_valid``
     - East
     - M4
     - 1
     - 56.028
     - 56.028
     -
   * - ``host_data[319:256]``
     - East
     - M4
     - 64
     - 56.124
     - 69.468
     - 0.192 to 0.240
   * - ``host_data[383:320]``
     - East
     - M4
     - 64
     - 69.852
     - 83.196
     - 0.192 to 0.240
   * - ``host_data[447:384]``
     - East
     - M4
     - 64
     - 83.580
     - 96.924
     - 0.192 to 0.240
   * - ``host_data[511:448]``
     - East
     - M4
     - 64
     - 97.356
     - 110.652
     - 0.192 to 0.240
   * - ``line_clk``
     - South
     - M5
     - 1
     - 2.412
     - 2.412
     -
   * - ``host_clk``
     - South
     - M5
     - 1
     - 5.148
     - 5.148
     -
   * - ``host_rst_n``
     - South
     - M5
     - 1
     - 107.340
     - 107.340
     -
   * - ``line_rst_n``
     - South
     - M5
     - 1
     - 107.724
     - 107.724
     -
   * - ``ring_clk``
     - South
     - M5
     - 1
     - 108.156
     - 108.156
     -
   * - ``ring_in_data[47:0]``
     - South
     - M5
     - 48
     - 108.540
     - 127.644
     - 0.384 to 0.432
   * - ``ring_in_valid``
     - South
     - M5
     - 1
     - 128.028
     - 128.028
     -
   * - ``ring_node_id[3:0]``
     - South
     - M5
     - 4
     - 128.460
     - 129.660
     - 0.384 to 0.432
   * - ``ring_out_data[47:0]``
     - South
     - M5
     - 48
     - 130.092
     - 149.148
     - 0.384 to 0.432
   * - ``ring_out_valid``
     - South
     - M5
     - 1
     - 149.580
     - 149.580
     -
   * - ``ring_rst_n``
     - South
     - M5
     - 1
     - 149.964
     - 149.964
     -
   * - ``scan_clk``
     - South
     - M5
     - 1
     - 150.348
     - 150.348
     -
   * - ``scan_en``
     - South
     - M5
     - 1
     - 150.780
     - 150.780
     -
   * - ``scan_in[15:0]``
     - South
     - M5
     - 16
     - 151.164
     - 157.260
     - 0.384 to 0.432
   * - ``scan_out[15:0]``
     - South
     - M5
     - 16
     - 157.692
     - 163.788
     - 0.384 to 0.432
   * - ``test_mode``
     - South
     - M5
     - 1
     - 164.172
     - 164.172
     -

The supply pins are the M7 straps listed below, each running from 1.071 um to
110.979 um above the origin.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 16 16 14

   * - Net
     - Straps
     - Layer
     - Width (um)
     - First x (um)
     - Last x (um)
     - Pitch (um)
   * - ``VDD``
     - 33
     - M7
     - 0.544
     - 3.720
     - 176.520
     - 5.400
   * - ``VSS``
     - 33
     - M7
     - 0.544
     - 3.080
     - 175.880
     - 5.400

The block routes its signals on M1 to M7 inside its outline. M8 and M9 above
it belong to the top, which carries its power mesh there (section 6).

2.1 Port budgets
----------------

Each budget is the delay outside the block, counted from the clock edge at the
block's registers (the mean arrival of that clock over them), with the
specification's 10 fF load on every output. The block's own constraints hold
the budgets in this form, and the stand-alone constraints of section 8.2 give
them against the clock at the port. The budgets of each mode are listed below,
as the maximum delay and its clock. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ``func``
     - ``shift``
     - ``capture``
   * - ``line_data``, ``line_valid``, ``line_rst_n`` (in)
     - 400 ps, ``line_clk``
     - 400 ps, ``scan_clk``
     - 400 ps, ``line_clk``
   * - ``host_rst_n`` (in)
     - 400 ps, ``host_clk``
     - 400 ps, ``scan_clk``
     - 400 ps, ``host_clk``
   * - ``host_data``, ``host_valid``, ``host_lock`` (out)
     - 400 ps, ``host_clk``
     - 400 ps, ``scan_clk``
     - 400 ps, ``host_clk``
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_node_id``, ``ring_rst_n`` (in)
     - 2.0 ns, ``ring_clk``
     - 2.0 ns, ``scan_clk``
     - 2.0 ns, ``scan_clk``
   * - ``ring_out_valid``, ``ring_out_data`` (out)
     - 2.0 ns, ``ring_clk``
     - 2.0 ns, ``scan_clk``
     - 2.0 ns, ``scan_clk``
   * - ``scan_in`` (in)
     - held at 0
     - 4.0 ns, ``scan_clk``
     - held at 0
   * - ``scan_out`` (out)
     - 4.0 ns, ``scan_clk``
     - 4.0 ns, ``scan_clk``
     - 4.0 ns, ``scan_clk``
   * - ``test_mode``, ``scan_en``
     - held at 0 and 0
     - held at 1 and 1
     - held at 1 and 0

``test_mode`` and ``scan_en`` are static in each mode, and the top changes them
only as section 7 allows.

3 Clocks
========

The four clocks are asynchronous to each other, and the top needs no phase
relation between them. The fast clocks reach their registers through the
block's own clock controllers, and the block holds its own insertion delay
within a budget, so the top can balance the demapper and the deframer against
it. The clocks and their limits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Frequency
     - Insertion delay in the block
     - Skew in the block
   * - ``line_clk``
     - 1.125 GHz
     - at most 350 ps from the pin to the farthest sink, through
       ``u_line_occ``
     - at most 80 ps
   * - ``host_clk``
     - 1.0 GHz
     - at most 350 ps, through ``u_host_occ``
     - at most 80 ps
   * - ``ring_clk``
     - 250 MHz
     - no limit
     - no limit
   * - ``scan_clk``
     - 100 MHz
     - no limit
     - no limit

The limits are the specification's and hold in ``func`` and ``capture``. The
figures of run full-4 are listed below for every register and SRAM clock pin
of each tree, as the late arrival from the clock port with the late derate of
the constraints. The project's clock report (``make clock-report``) measures
them on the routed block with the sign-off's parasitics, and they are the same
in ``func`` and ``capture``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 18 18 20

   * - Clock
     - Corner
     - Clock pins
     - Earliest (ps)
     - Insertion (ps)
     - Skew (ps)
   * - ``line_clk``
     - SS
     - 7,461 and 8 SRAMs
     - 226.4
     - 265.0
     - 38.5
   * - ``line_clk``
     - FF
     - 7,461 and 8 SRAMs
     - 148.0
     - 172.5
     - 24.5
   * - ``host_clk``
     - SS
     - 1,908 and 8 SRAMs
     - 236.5
     - 274.5
     - 38.0
   * - ``host_clk``
     - FF
     - 1,908 and 8 SRAMs
     - 158.8
     - 182.9
     - 24.1

The port registers are the 520 registers behind ``line_data`` and
``line_valid`` and the 521 registers ahead of ``host_data``, ``host_valid``
and ``host_lock``. Their clock arrivals are what the top balances against the
demapper and the deframer, and the figures of run full-4 are listed below,
again the same in ``func`` and ``capture``. The early arrival carries the
early derate of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Port registers
     - Corner
     - Earliest early (ps)
     - Earliest late (ps)
     - Mean late (ps)
     - Latest late (ps)
   * - ``line_clk``, inputs
     - SS
     - 194.4
     - 229.6
     - 233.1
     - 235.7
   * - ``line_clk``, inputs
     - FF
     - 129.2
     - 150.6
     - 153.3
     - 155.7
   * - ``host_clk``, outputs
     - SS
     - 203.0
     - 238.5
     - 241.6
     - 244.5
   * - ``host_clk``, outputs
     - FF
     - 136.6
     - 158.8
     - 162.7
     - 166.7

The skew among the port registers is therefore 6.1 ps on the line side and
6.0 ps on the host side at SS. The port budgets of section 2.1 are counted
from the mean clock arrival over all registers of the domain (section 8.2),
whose late value lies 1.4 to 3.4 ps before the port registers' mean late
arrival. The Liberty views of
section 8 hold these arrivals in their arcs.

4 Resets and node number
========================

Each domain has its own synchronous, active-low reset, which the top must
deliver synchronized to its clock and timed as an input of that clock. The
resets may be applied in any order, alone or together, at any time. The
minimum lengths, derived in "Lunette-DSK specification", section 2.4, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Reset
     - Input budget
     - Minimum length
   * - ``line_rst_n``
     - 400 ps
     - 16 ``line_clk`` cycles
   * - ``host_rst_n``
     - 400 ps
     - 16 ``host_clk`` cycles
   * - ``ring_rst_n``
     - 2.0 ns
     - 8 ``ring_clk`` cycles

The lanes start to search only after the ring has delivered the line
configuration, so ``ring_rst_n`` must have been released for the block to
start. After a host reset the lanes stay locked, but no lane writes its FIFO
and the read does not start until the ring has delivered the host
configuration, so a ring reset that outlasts a host reset holds the read back
without overflow or restart. After test mode all three resets must be applied
(section 7).

A reset of either port resets both halves of the FIFO clear. Each half
catches ``line_rst_n`` AND ``host_rst_n`` in two flops with an asynchronous
reset, also while its clock is stopped, and passes it to its logic through two
plain flops on its own clock ("Lunette-DSK specification", section 3.6). Both
ports therefore also reach asynchronous reset pins in the other clock's
domain, each has setup and hold arcs against both clocks in the timing views,
and both must be free of glitches. A reset of one side takes effect in the
other side's logic at the third edge of that side's clock after it falls,
also when that clock runs only after the reset has ended. The four catch flops
are the block's only registers with an asynchronous reset.

``ring_node_id`` is a static strap. The top ties it to a constant that differs
from every other node on the same ring, and the two instances on the chip get
different numbers when they share a ring. It must not change while
``ring_rst_n`` is high. It is timed as a ``ring_clk`` input (2.0 ns) only so
that no path is left unconstrained.

5 Line and host sides
=====================

5.1 Demapper
------------

The input has no backpressure, and the block relies on the demapper to keep the
rules of "Lunette-DSK interface", section 2.3. They are requirements on the
top:

* All eight ``line_valid`` bits are equal in every cycle.
* In every window of N consecutive ``line_clk`` cycles, each lane carries at
  most floor(8N/9) + 16 valid words (the burst limit), which allows runs of up
  to 144 consecutive valid cycles.
* The skew between lanes is at most 96 words.
* The marker period on the line is at least 256 words and equals the
  ``MARKER_PERIOD`` register.

A break of the burst limit can overflow a FIFO, which is reported and followed
by a restart. A skew of 128 words or more can start the lanes on different
marker instances, and the block cannot detect that in every case
("Lunette-DSK specification", section 11), so the skew rule must hold at the
block's pins, the top's own routing and retiming included.

5.2 Deframer
------------

The deframer must accept a word in every host cycle in which ``host_valid`` is
1, because there is no backpressure. In normal operation ``host_valid`` is also
low in every cycle in which some lane has no word yet, and its duty is about
94% at the coded line rate. Such a gap is not a restart. ``host_data`` is
undefined while ``host_valid`` is 0. After every start of the common read, the
first word carries the marker's common word (the pattern) on all eight logical
lanes and the second word the lane words.

``host_valid`` stops as follows:

* After a clear from the line side (line reset, overflow or lock loss), up to
  three words already read, which are correct and older than the cause, are
  still delivered, and ``host_valid`` is 0 from at most 10 ns after the cause
  ("Lunette-DSK interface", section 3).
* A host reset sets ``host_valid`` to 0 from the first edge that samples it.
* A restart by the skew check delivers no word of the failed start.

A change of ``MAP_OVERRIDE``, ``LANE_MAP`` or ``XY_SWAP`` acts on the words in
flight within 2 host cycles of its load into the host domain, with no restart
and no gap in ``host_valid``.

``host_lock[p]`` is the lock flag of physical lane p, not reordered by the
crossbar. It passes a two-flop synchronizer, so it lags the lane by up to three
host cycles, and it is 0 during a host reset.

The block reports no fault when a skew beyond the demapper's rule splits a
marker cluster. With 156 to 255 words of skew at a marker period of 256, it
can deliver words in which some lanes carry their streams one marker period
later than the others, with ``host_lock`` all set and no restart counted
("Lunette-DSK specification", section 11.1). The deframer must therefore
check the alignment itself from content that differs between marker
instances, such as its own multiframe count, and treat a mismatch between
lanes as a loss of alignment.

6 Supply and IR drop
====================

The block's supply pins are its M7 straps. A VDD and a VSS strap, each
0.544 um wide, stand in a pair every 5.4 um across the block and run its full
height. M8 and M9 belong to the top. The top must cross the block with
horizontal M8 straps as listed below, VDD and VSS alternating, and connect
each of them by vias to every M7 strap of its net that it crosses. Positions
are the strap centres above the block's origin, the lower left corner of its
die, and repeat at the pitch up to the north edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Top's M8 straps over the block
     - Value
   * - M8 strap width (um)
     - 1.6
   * - M8 strap pitch on each net (um)
     - 5.4
   * - First VDD strap above the block origin (um)
     - 2.0
   * - First VSS strap above the block origin (um)
     - 4.7

The block's drop analysis feeds each net only at the crossings of these M8
straps with its M7 straps (693 VDD and 660 VSS points), and its figure holds
only for this grid. The points in the sign-off configuration are generated
from the table above and the block's M7 pins by ``make feed-points``, and CI
checks that the configuration and this table agree.

The static drop limit of 2.5% per rail covers the top and the block together,
because their drops add. The block holds 1.0% (7.0 mV at 0.7 V) from its M7
pins to its cells, and the top holds the remaining 1.5% (10.5 mV) from its
bumps to the M8 straps above the block ("Lunette-DSK specification",
section 8). The block's sign-off checks the whole 2.5% from the M7 pins and
holds the 1.0% as a goal.

The block draws 129.6 mW in the line-rate workload (run full-4), 95.3 mW of it
counted for the eight SRAMs as described below, and its worst static drop is 0.58% (4.0 mV) from the
M7 pins. The M8 grid above was sized so that an ASAP7 top can keep its own
drop within 1.5% at the 130.7 mW of run full-1, 6.6 W/mm2 over the die or
9.4 uA/um2 on each rail, which the final figure does not exceed. By hand
estimate with the kit's sheet resistance of 0.401 ohm per square on M8 and M9,
an M8 strap of the table carries 50.6 uA per um and drops 0.7 mV between M9
straps 21.6 um apart on each net. M9 straps 4.0 um wide at that pitch, fed by
bumps every 50 um along each strap, add 6.3 mV. The top's share is then about
7 mV of its 10.5 mV. This estimate is not a run of the top's analysis, and the
top must confirm its own drop at the M8 straps above the block.

The analysis counts 11.9 mW for each SRAM, the 5.9 mW of its Liberty view in
the workload plus the 6 mW that the sign-off limits add for the analysis, so
the SRAM figures are pessimistic against the specification's 6 mW. It takes
its activity from the testbench run ``line_rate`` at the coded line rate.

7 Test
======

The block has three modes, set by ``test_mode`` and ``scan_en`` and each timed
with its own constraints, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``line_clk``, ``host_clk`` and ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every register, on 16 chains from ``scan_in`` to
       ``scan_out``
   * - ``capture``
     - 1
     - 0
     - two pulses of ``line_clk`` and of ``host_clk`` from the clock
       controllers, and ``scan_clk`` in the ring domain

The block has 16 scan chains of scan flops with no asynchronous reset, and
each chain holds the registers of one clock domain. The four catch flops of
the FIFO clear keep their asynchronous reset and join their chains through
scan multiplexers. Every register of the block is on a chain except the 18
flops of the two clock controllers, which run on their raw clocks. The chains
of run full-4 are listed below, as stitched by the layout flow
(``chains.rpt`` of its stitch stage).

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Domain
     - Chains
     - Flops
     - Length of each chain
     - Shift time at 100 MHz
   * - ``line_clk``
     - 0 to 11
     - 7,461
     - 621 (chains 5, 8, 11) or 622
     - 6.22 us
   * - ``host_clk``
     - 12 to 14
     - 1,908
     - 636
     - 6.36 us
   * - ``ring_clk``
     - 15
     - 334
     - 334
     - 3.34 us

Shift runs on ``scan_clk`` at 100 MHz at every register, so one load and
unload takes 636 ``scan_clk`` cycles, set by the host chains. The chains
invert, because ASAP7 scan flops have only an inverted output.

Release 1.1 took the 16 registers of its new FIFO clear off the chains, and
release 1.2 puts them back, each through a scan multiplexer in front of its
data input (section 11). In release 1.2 every register of the block but the
18 flops of the clock controllers is on a chain again, and the longest chain
holds 637 flops.

The eight SRAMs are on no chain, so their words and read registers are
unknown to pattern generation. The crossbar register (``u_crossbar.crossbar_q``,
512 flops) takes the read data of the selected lanes at every ``host_clk``
edge without an enable, and the output register (``u_crossbar.host_data_q``,
512 flops) takes the crossbar register at the next edge. Every capture
therefore leaves these 1,024 flops unknown, and the chains alone do not test
the read data path from the SRAM outputs through the crossbar selection to
the output register. That logic needs a functional or memory test at the top.
The scan capture simulation counts these 1,024 registers as the SRAMs'
shadow on every release, and fails if the count differs or if any other
register unloads unknown (runs capture-1.0, capture-1.1 and capture-1.2).

The tester protocol is given in "Lunette-DSK interface", section 9. A pattern
runs as listed below. ``test_mode`` stays 1 from the first pattern to the
last, and ``scan_en`` changes only while ``scan_clk`` is low.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - After power-up, ``scan_clk`` gives at least one rising edge while
       ``test_mode`` is 0, at least 10 ns before ``test_mode`` first rises.
       Raise ``test_mode`` with ``scan_en`` at 0, once before the first
       pattern. Each clock controller closes its gate within 3 periods of its
       PLL clock.
   * - 2
     - At least one ``scan_clk`` period (10 ns) later, raise ``scan_en`` and
       shift for as many rising ``scan_clk`` edges as the longest chain
       holds (659 in release 2.2, section 14). The unload of the previous
       pattern comes out on ``scan_out`` at the same time. ``line_rst_n`` and ``host_rst_n``
       must be high through the shift, because they clear the catch flops of
       the FIFO clear.
   * - 3
     - Lower ``scan_en``. A pattern may then set ``line_rst_n`` or
       ``host_rst_n`` before the trigger edge and hold it through both
       pulses (section 4). The first rising ``scan_clk`` edge after
       ``scan_en`` falls is the capture trigger of both fast controllers and
       the ring domain's capture edge.
   * - 4
     - Each fast controller passes exactly two pulses of its PLL clock
       (``line_clk`` through ``u_line_occ``, ``host_clk`` through
       ``u_host_occ``), within 8 of its cycles and ending about 7 PLL periods
       after the trigger edge, and then no further pulse.
   * - 5
     - Keep ``scan_en`` low for at least one full ``scan_clk`` period after
       the trigger edge, then return to step 2. The ring domain captures again
       at every further rising ``scan_clk`` edge while ``scan_en`` is low.
   * - 6
     - After the last pattern, lower ``test_mode`` with ``scan_en`` at 0 and
       apply all three resets for at least their minimum lengths (section 4).

The points below concern the top's test controller most:

* ``line_clk`` and ``host_clk`` run in every mode, and ``scan_en`` is 0
  whenever ``test_mode`` is 0.
* ``scan_en`` rises at least one ``scan_clk`` cycle after ``test_mode`` rises,
  because each controller needs up to 3 PLL periods to close its gate.
* ``scan_en`` stays low for at least one full ``scan_clk`` cycle after the
  capture trigger edge, because the two pulses end about 7 PLL periods after
  it.
* Leaving ``capture`` for ``func`` (``test_mode`` falling) is not glitch-free.
  The ring clock mux (``u_ring_clock_mux``) switches at any phase of
  ``ring_clk`` and can cut a pulse whenever ``test_mode`` changes. The ring
  domain is loaded by shift on entry, and after test mode all three resets,
  ``ring_rst_n`` included, must be applied before functional use.

Paths between clock domains are not captured, because the pulses of the two
controllers have no defined phase to each other, and pattern generation must
mask them. Each ``scan_out`` is 0 while ``scan_en`` is 0.

7.1 Clock controller simulation
-------------------------------

Both clock controllers are simulated at gate level in the routed netlist of
the block, with cell and wire delays from its extracted parasitics at the slow
and the fast corner (``make occ-gatesim-routed``, testbench
``tb/occ_gate_tb.sv``). The testbench drives
``line_clk`` at 1.125 GHz, ``host_clk`` at 1.0 GHz and ``scan_clk`` at
100 MHz, and enters test mode six times, at a different phase of both PLL
clocks each time, with eight captures in each entry. Each controller is
observed at the output of its clock multiplexer, ahead of the clock tree. A
capture must carry exactly two pulses of the PLL period, shift must carry
``scan_clk`` pulses only, and any pulse or gap that is neither a PLL nor a
``scan_clk`` half period counts as a glitch. Pulse widths are compared within
20 ps. Fill and tap cells have no function and are left out of the
simulation.

The results of run full-4 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 12 20

   * - Delays
     - Cells annotated
     - Captures
     - Pulses per capture
     - Glitches
     - Result
   * - none
     -
     - 48
     - 2
     - 0
     - passes
   * - SS, 0.63 V, 100 C
     - 56,523 of 56,523
     - 48
     - 2
     - 0
     - passes
   * - FF, 0.77 V, 0 C
     - 56,523 of 56,523
     - 48
     - 2
     - 0
     - passes

Every cell takes its delays from the file, and the 20 cells that feed the two
multiplexers are checked by name. These are the tree roots of ``line_clk``,
``host_clk`` and ``scan_clk``, the ``scan_en`` and ``test_mode`` buffers,
the select logic, the clock gates and the multiplexers. Timing checks are off,
because the synchronizers sample ``test_mode`` and the capture trigger at any
phase. The testbench changes ``scan_en`` 0.4 to 3.5 ns after ``scan_clk``
falls, and the top must keep its changes within the low phase of ``scan_clk``
in the same way.

7.2 Timing margin for the top
-----------------------------

The routed block keeps at least 6 ps of hold slack in every mode at both
corners, because flat timing across the hierarchy costs the block's paths 4
to 6 ps at the top. The repair stage on the routed block repairs hold to
8 ps at the fast corner. The whole sign-off run full-4 gives +12.9 ps of hold
(``shift`` at FF; +13.4 ps in ``func`` and +13.0 ps in ``capture``) and
+31.0 ps of setup (``func`` and ``capture`` at SS) as the worst over the modes
and corners, so the block leaves 6.9 ps of hold beyond the 6 ps kept for the
top.

8 Hand-off views
================

The views listed below are delivered to the top. ``make handoff`` builds
them from the final database of ``make signoff`` into ``build/flow/handoff``,
and the abstract and the two timing views are also kept in ``views/``, where
the sign-off compares them with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Contents
     - File
   * - GDS
     - Layout of the block, with the SRAMs as black boxes (section 9)
     - ``lunette_dsk.gds``
   * - LEF
     - Abstract with the signal pins, the M7 supply straps as pins, and every
       layer up to M7 blocked over the block
     - ``lunette_dsk.lef``
   * - Liberty
     - Timing model of the func mode at SS (0.63 V, 100 C) and at FF, each
       written with that corner alone and without port drivers, with the
       clock insertion delay in the arcs
     - ``lunette_dsk_ss.lib``, ``lunette_dsk_ff.lib``
   * - Netlist
     - Verilog netlist of the routed block with scan chains, with the fill
       and tap cells and without them
     - ``lunette_dsk.v``, ``lunette_dsk_nofill.v``
   * - SPEF
     - Extracted parasitics of each corner. The kit has one set of extraction
       rules, so both files hold the same wires.
     - ``lunette_dsk_ss.spef``, ``lunette_dsk_ff.spef``
   * - SDC
     - Constraints of ``func``, ``shift`` and ``capture`` for each corner,
       with clocks at the ports, port budgets, case analysis and the
       exceptions with their reasons (section 8.2)
     - ``lunette_dsk_func_ss.sdc`` and ``lunette_dsk_func_ff.sdc``, and
       the same for ``shift`` and ``capture``
   * - Clock controller simulation
     - Gate-level simulation of both controllers in the routed netlist
     - passes at SS and FF (section 7.1)

8.1 Timing view check
---------------------

``make views-check`` compares each Liberty view with flat timing of the
routed netlist and its SPEF at the same corner. The flat run times every port
from zero against its own clock, with the ``func`` constraints less the port
budgets and drivers. The view run places the view as the only instance of a
top, with the same clocks, derates and output load. The setup and hold times
of each input and the shortest and longest clock-to-output delay of each
output are compared at the port registers, for rising and falling data.

A reset input that reaches the asynchronous reset pin of a register also has
a recovery and a removal check there. The view writer folds these into the
setup and hold arcs of the input, so the flat run counts recovery as setup and
removal as hold and keeps the larger figure of each pair. OpenSTA places the
recovery and removal checks of all clocks in one path group, and a search
returns only the worst path of each group. An input with such a check is
therefore searched again for each capture clock, because otherwise only the
clock with the least slack would get a figure.

A view figure may be at most 1 ps optimistic, and at most 20 ps or 3% of the
flat figure pessimistic, whichever is larger. The pessimistic side is wider
because the view's writer takes some delays of multi-input cells at the ring
node's inputs as longer than flat timing does. The results of the check on
the routed block of run full-4 (``make signoff`` on a clean checkout of
commit 178fabc) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Corner
     - Arcs
     - Most optimistic
     - Most pessimistic
   * - SS
     - 4584
     - 0.41 ps (``line_rst_n``, hold, falling)
     - 17.89 ps (``ring_in_data[14]``, hold, falling)
   * - FF
     - 4584
     - 0.22 ps (``ring_in_data[33]``, hold, falling)
     - 9.54 ps (``ring_in_data[14]``, hold, falling)

Outside the ring node no figure differs from flat timing by more than
0.41 ps. The check was seen to fail on the SS view in place of the FF one, on
a view without the hold arcs of ``line_data[0]``, on a view without the port
``host_valid`` and on a report with a figure that does not read. On release
1.1 it was also seen to fail on a view without the hold arc of ``host_rst_n``
against ``line_clk``, which comes from a removal check.

8.2 Stand-alone constraints
---------------------------

The block's constraints count each port budget from the register nearest the
mean arrival of its clock at the block's registers (``-reference_pin``),
which a procedure of the block's sign-off picks while the constraints are
read. A top that places the Liberty view has no such registers, so ``make
handoff`` writes one file for each mode and corner, each in an OpenROAD
session of its own that reads the routed netlist without fill, that corner's
Liberty files and the extracted wires and then the block's constraints, as a
top would. In it each budget is given against the clock at the port and
includes the arrival of the register that the constraints took in that
session. Every other constraint of the mode is kept as it stands. The files
source no other file, read in a plain SDC reader and hold only for the layout
that they were written from.

An input budget gains the register's arrival and an output budget loses it,
because an output budget counts back from the edge that captures the data.
The ``-max`` value takes the late arrival and the ``-min`` value the early
one, as the block's own timing does. The 400 ps input budget of
``line_data`` in ``func`` at SS is therefore written as 651.4 ps for
``-max`` and 209.5 ps for ``-min``. Each file names its registers and gives
their arrivals in a comment above the budgets. Those of run release-2.2 are
listed below, early and late, in ps.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Modes
     - SS
     - FF
   * - ``line_clk``
     - ``func``, ``capture``
     - 209.5, 251.4
     - 137.1, 162.9
   * - ``host_clk``
     - ``func``, ``capture``
     - 204.3, 240.9
     - 136.0, 159.0
   * - ``ring_clk``
     - ``func``
     - 101.3, 122.2
     - 65.3, 77.6
   * - ``scan_clk``
     - ``func``
     - 287.6, 325.2
     - 189.5, 213.5
   * - ``scan_clk``
     - ``shift``
     - 267.0, 316.6
     - 180.4, 211.4
   * - ``scan_clk``
     - ``capture``
     - 272.7, 314.2
     - 177.8, 203.5

Many registers lie within a fraction of a picosecond of the mean, and their
late arrivals differ by more than 1 ps, so the register that the procedure
takes depends on the timer and on what the session holds. On the layout of
run record-2.2, the flow's timer with both corners loaded, the same timer
with the slow corner alone, and OpenROAD with the netlist at SS took
``line_clk`` registers 266.1, 266.8 and 267.2 ps late at SS. A top that times the block
with the block's own constraints in another timer can therefore see its port
budgets about 1 ps from the stand-alone files.

``make sdc-check`` times the routed block in each mode and at each corner
twice, in OpenROAD, with the block's own constraints and with the stand-alone
file, and compares the worst setup and hold slack of every timed port. The
two may differ by at most 1 ps. In run release-2.2 every port slack of every
mode and corner was within 0.05 ps, the rounding of the files to 0.1 ps,
over 2,292 ports in ``func`` and ``capture`` and 2,352 in ``shift``.

The check was seen to fail on a file with the host output budget 2 ps
tighter, on a file that leaves the clocks ideal and on a file that still
calls the procedure of the sign-off (``make sdc-fault``, run release-2.2).

9 SRAM macros
=============

Each ``fakeregfile_128x64`` is 8.36 x 33.6 um with its pins on its west edge
on M4. Its Liberty is a single typical view, which the block's timing derates
by 10% (late arcs and checks by 1.10, early arcs by 0.90) at both corners, so
every timing figure that involves the SRAMs is an estimate. The macro has no
GDS. It is a black box in the block's DRC and LVS and will be one in the top's
unless a layout of the macro is supplied. The kit's Verilog model of the macro
has other ports, so simulation uses the project's own model of it.

10 Release 1.1
==============

Release 1.1 replaces the FIFO clear handshake (``u_fifo_clear``) by a
functional ECO on the release 1.0 layout ("Lunette-DSK specification",
section 3.6). The ports, the pin places, the outline, the placement of every
other cell and the clock tree are those of release 1.0, and the LEF's 1186
pins equal those of release 1.0 (``make eco1-pin-check``). The changes that
the top sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.1
   * - Resets
     - A reset of either side resets both halves of the clear at once,
       through a reset synchronizer on each clock that asserts
       asynchronously. ``line_rst_n`` and ``host_rst_n`` therefore also reach
       asynchronous reset pins in the other clock's domain. Their timing is
       unchanged in their own domain, and they must be free of glitches. The
       minimum lengths of section 4 are unchanged.
   * - Clock ratio
     - The clear's handshake and pointer properties are proved with the
       ratio free in both directions, so the ratio has no bound: either clock
       may run slow or stop while the other runs, also while a reset or a
       clear can occur, PLL lock and relock included.
       Each reset must still last the minimum length of section 4 in cycles
       of its own clock.
   * - Words after a line cause
     - A host side that has not seen a clear still delivers up to three
       words from before the cause. The 10 ns of "Lunette-DSK interface",
       section 3, count 2 line cycles and 8 host cycles at the nominal
       clocks. In release 1.1 the bound holds in those cycles, so a host
       clock that stops after the cause delays the fall of ``host_valid`` by
       the length of the stop (run ``clear_stall`` of the bench).
   * - Scan
     - The 16 registers of the new clear have an asynchronous reset and are
       not on the scan chains, beside the 18 flops of the clock controllers.
       Chains 8, 11, 12 and 13 hold 623, 612, 635 and 629 flops, and the
       longest chain is still 636 flops.
   * - Hand-off views
     - ``make eco1-handoff`` writes the release 1.1 views from the ECO
       layout, and the LEF and Liberty views are kept in ``views/1.1``.
       Each of ``line_rst_n`` and ``host_rst_n`` has setup and hold arcs
       against both clocks, and ``make eco1-views-check`` compares 4588 arcs
       at each corner. Release 1.0 stays buildable with ``make layout
       handoff``.


11 Release 1.2
==============

Release 1.2 puts the 16 registers of the FIFO clear handshake back on the
scan chains by a functional ECO on the release 1.1 layout ("Lunette-DSK
specification", section 3.6). In the functional mode the block behaves
exactly as release 1.1. The ports, the pin places, the outline, the placement
of every other cell and the clock tree are those of release 1.1, and the LEF's
pins equal those of release 1.0 (``make eco2-pin-check``). The changes that
the top sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.2
   * - Scan chains
     - The 7 line registers of the clear go on chain 11 (619 flops) and the
       9 host registers on chains 12 and 13, balanced to 636 and 637 flops
       with chain 14 at 636. The host domain holds 1,909 flops on three
       chains, and the longest chain is 637 flops, so one load and unload
       takes 637 ``scan_clk`` cycles, 6.37 us at 100 MHz. No chain changes
       its first or last register, and every register but the 18 flops of
       the clock controllers is on a chain.
   * - Resets in test mode
     - While ``test_mode`` is 1, the reset pins of the clear follow the AND
       of ``line_rst_n`` and ``host_rst_n`` directly, past the reset
       synchronizers. The tester must hold both resets high through every
       shift. A pattern may set either low after ``scan_en`` falls and
       before the trigger edge, and must hold it through both capture
       pulses; it then resets both halves of the clear ("Lunette-DSK
       interface", section 9).
   * - Functional mode
     - Unchanged from release 1.1. An equivalence proof of the whole block,
       with ``test_mode`` and ``scan_en`` at 0, shows the release 1.2 RTL
       equal to that of release 1.1 (``make eco2-rtl-equivalence``). After
       test mode all three resets must be applied before functional use, as
       before.
   * - Logic the chains do not test
     - The 1,024 flops of the SRAMs' shadow, as on every release (section 7).
   * - Hand-off views
     - ``make eco2-handoff`` writes the release 1.2 views from the ECO
       layout, and the LEF and Liberty views are kept in ``views/1.2``.
       Release 1.0 stays buildable with ``make layout handoff`` and release
       1.1 with ``make eco1-layout eco1-handoff``.
   * - Timing arcs of the views
     - The Liberty views of release 1.2 have the pins of release 1.1 and, on
       each pin, the same kinds of arcs against the same clocks (a script
       comparing pin, related pin and timing type in the SS views of
       ``views/1.1`` and ``views/1.2``). ``line_rst_n`` and ``host_rst_n``
       keep setup and hold arcs against both ``line_clk`` and ``host_clk``;
       ``test_mode`` and ``scan_en`` have none, since the ``func``
       constraints, from which the views are written, hold them at 0 by
       case analysis, as each test mode holds them at its own values. Against flat timing of the
       routed block the views are at most 0.41 ps optimistic at SS and
       0.18 ps at FF over 4,590 arcs (run release-1.2). A top that
       runs the test modes times the ports from the stand-alone SDC of each
       mode.
   * - Figures
     - Setup +26.0 ps and hold +12.8 ps worst over the modes, static drop
       0.58%, power 129.6 mW on the line-rate workload, 57,069 routed
       instances without taps and fill (run release-1.2; README, targets
       table). The worst setup path runs from ``line_rst_n`` through the
       test-mode bypass into the line phase synchronizer in ``capture``.

12 Release 2.0
==============

Release 2.0 is a new implementation of the release 1.2 function that draws
less logic power. The lock tracker of each lane asks its correlator to
evaluate only the windows whose verdicts it reads, each correlator stage sits
behind a clock gate, and synthesis gates the registers that hold while no word
moves ("Lunette-DSK specification", sections 2.5 and 3.1 to 3.3). At the ports
the block behaves exactly as release 1.2, and the pins, outline, port budgets
and port registers' clock arrivals of release 1.2 are kept, so the top takes
it as a drop-in. The changes that the top sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.0
   * - Power
     - On the line-rate workload the logic draws 19.6 mW against 34.3 mW in
       release 1.2, 43% less, and the block 115.0 mW against 129.6 mW with
       the same 95.3 mW counted for the SRAMs (run record-2.0). By class,
       sequential power falls from 16.7 to 8.0 mW and combinational power
       from 11.7 to 4.4 mW, while the clock network rises from 5.8 to
       7.2 mW.
   * - Clock arrivals at the port registers
     - The mean late arrival at SS is 233.0 ps at the line input registers
       and 244.6 ps at the host output registers, against 233.1 and 241.6 ps
       in release 1.2, in ``func`` and ``capture`` (``make clock-report``,
       run record-2.0).
       No port register is gated. The top's balance holds.
   * - Clock gates
     - 418 gates of the kit's ICG, 24 in the correlators and 394 from
       synthesis, besides the two of the clock controllers. Each has its
       test enable on ``scan_en``, so in ``shift`` every register takes every
       ``scan_clk`` edge. In ``capture`` the functional enables act, and the
       enables are computed from registers that the chains load ("Lunette-DSK
       interface", section 9). Insertion delay through the controller and the
       gates is at most 296.5 ps and skew at most 71.6 ps at SS over gated and
       ungated sinks (run record-2.0).
   * - Scan chains
     - 16 chains as before: 12 on ``line_clk`` of 626 or 627 flops (7,518
       flops), 3 on ``host_clk`` of 636 or 637 (1,909) and 1 on ``ring_clk``
       of 334. The longest chain is 637 flops, so one load and unload takes
       637 ``scan_clk`` cycles, 6.37 us at 100 MHz. Every register but the 18
       flops of the clock controllers is on a chain, and the 16 reset flops
       of the FIFO clear are reached through scan multiplexers.
   * - Resets in test mode
     - As in release 1.2. The test-mode bypass of each reset synchronizer of
       the clear is an inverter and an AO22 kept through synthesis, so that
       with ``test_mode`` at 0 no path runs from the reset ports past the
       synchronizers.
   * - Hand-off views
     - ``make handoff`` writes the release 2.0 views from the main layout,
       and the LEF and Liberty views are kept in ``views/2.0``. The LEF's
       1,186 pins equal those of release 1.0 (``make lef-pin-check``).
   * - Timing arcs of the views
     - The Liberty views of release 2.0 have the pins of release 1.2 and, on
       each pin, the same kinds of arcs against the same clocks (1,741 pairs
       of pin, related pin and timing type in the SS and FF views of
       ``views/1.2`` and ``views/2.0``, compared by a script outside the
       project). Against flat timing of the routed block the views are at
       most 0.62 ps optimistic at SS and 0.24 ps at FF over 4,588 arcs, and
       the stand-alone SDC is within 0.92 ps of the block's constraints over
       2,292 port slacks (run record-2.0).
   * - Figures
     - Setup +25.7 ps and hold +13.5 ps worst over the modes, static drop
       0.42%, 58,579 routed instances without taps and fill, 7.48% SLVT
       (runs record-2.0 and release-2.0; README, targets table).
   * - Earlier releases
     - Releases 1.0, 1.1 and 1.2 are built from commit 8b020db as run
       release-1.2 built them: on a checkout of that commit, ``make signoff``
       builds all three and signs off release 1.2, and ``make signoff-1.0``
       and ``make signoff-1.1`` sign off the earlier two.

13 Release 2.1
==============

Release 2.1 repairs four faults of the release 2.0 RTL and is laid out again
by the main flow from synthesis on the same floorplan. The pins, outline and
port budgets of release 2.0 are kept, so the top takes it as a drop-in with
the views of ``views/2.1``. The changes that the top sees are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.1
   * - FIFO occupancy
     - The writer counts a slot as free only once the SRAM has read it, so
       the worst writer occupancy under the demapper's rules is 123 of 128
       words, a margin of 5 ("Lunette-DSK specification", sections 3.5 and
       4.2). The demapper's rules are unchanged.
   * - Resets
     - Each half of the FIFO clear catches ``line_rst_n`` AND ``host_rst_n``
       in two flops with an asynchronous reset and takes it at edges of its
       own clock through two plain flops, and it leaves the reset only after
       the other half has taken it (section 4). While one clock is stopped,
       the other side's half of the clear stays in reset and its side neither
       writes nor reads until that clock runs. The four catch flops are the
       block's only registers with an asynchronous reset, and the test-mode
       bypass of release 1.2 is gone. The minimum lengths of section 4 are
       unchanged.
   * - Line reset
     - The first valid word after a line reset only becomes the previous
       word of each lane, and the first window is formed with the second, so
       no lane locks on a window that holds a word from before the reset.
   * - Marker period
     - A new ``MARKER_PERIOD`` ends neither the prediction nor the dwell under
       way, which keep the old period, and acts from the next predicted
       common word and the next dwell ("Lunette-DSK specification", section
       3.3).
   * - Scan chains
     - 16 chains: 12 on ``line_clk`` of 628 or 629 flops (7,538 flops), 3 on
       ``host_clk`` of 659 (1,977) and 1 on ``ring_clk`` of 334. The longest
       chain is 659 flops, so one load and unload takes 659 ``scan_clk``
       cycles, 6.59 us at 100 MHz. The four catch flops of the FIFO clear
       are reached through scan multiplexers.
   * - Clock arrivals at the port registers
     - The mean late arrival at SS is 237.1 ps at the line input registers
       and 243.6 ps at the host output registers, against 233.1 and 241.6 ps
       in release 1.2, in ``func`` and ``capture`` (``make clock-report`` on
       the sign-off's extraction, run release-2.1). The line input registers
       hang from branches of at most 16 registers each, sized against the
       extracted wires, and lie within 34.3 ps of the mean arrival over all
       ``line_clk`` registers at SS. Insertion delay is at most 293.8 ps and
       skew at most 63.0 ps at SS, over 426 clock gates behind the
       controllers.
   * - Hand-off views
     - ``make handoff`` writes the release 2.1 views, and the LEF and Liberty
       views are kept in ``views/2.1``. The LEF's 1,186 pins equal those of
       release 1.0 (``make lef-pin-check``). Against flat timing of the
       routed block the views are at most 0.71 ps optimistic at SS and
       0.34 ps at FF over 4,588 arcs (run release-2.1). The stand-alone SDC
       counts each port budget from the register that the block's
       constraints take as reference, and its port slacks are within 0.81 ps
       of the block's in every mode and corner.
   * - Figures
     - Setup +26.1 ps and hold +14.1 ps worst over the modes, static drop
       0.42%, 59,195 routed instances without taps and fill, 8.50% SLVT, and
       115.0 mW for the block with 19.6 mW of logic power on the line-rate
       workload (run record-2.1b, whose figures run release-2.1, which
       signs release 2.1 off, found again).

14 Release 2.2
==============

Release 2.2 repairs one fault of the release 2.1 RTL and is laid out again by
the main flow from synthesis on the same floorplan. The pins, outline, port
budgets and LEF of release 2.1 are kept, so the top takes it as a drop-in
with the views of ``views/2.2``. The changes that the top sees are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.2
   * - Host reset
     - After a host reset no lane writes its FIFO and the read does not start
       until the ring has delivered the host configuration (section 4). A
       ring reset that outlasts a host reset therefore holds the read back
       without overflow or restart, and the read starts from the first arm
       after the reload, with the FIFO occupancy of "Lunette-DSK
       specification", section 4.2. The demapper's rules are unchanged and
       now hold without the former exception for that time.
   * - Scan chains
     - 16 chains: 12 on ``line_clk`` of 628 or 629 flops (7,540 flops), 3 on
       ``host_clk`` of 659 (1,977) and 1 on ``ring_clk`` of 334. The two new
       flops are the arm's synchronizer of the host's reload request.
   * - Clock arrivals at the port registers
     - The mean late arrival at SS is 238.7 ps at the line input registers
       and 242.1 ps at the host output registers, against 233.1 and 241.6 ps
       in release 1.2, in ``func`` and ``capture`` (``make clock-report`` on
       the sign-off's extraction, run release-2.2). The line input registers
       lie within 14.9 ps of the mean arrival over all ``line_clk``
       registers at SS. Insertion delay is at most 278.1 ps and skew at
       most 42.3 ps at SS.
   * - Hand-off views
     - ``make handoff`` writes the release 2.2 views, and the LEF and Liberty
       views are kept in ``views/2.2``; the LEF equals that of release 2.1
       but for its title. Against flat timing of the routed block the views
       are at most 0.62 ps optimistic at SS and 0.28 ps at FF over 4,588
       arcs (run release-2.2). Each stand-alone SDC is written in a session of
       its own mode and corner on the routed netlist (section 8.2), and its
       port slacks are within 0.05 ps of the block's.
   * - Figures
     - Setup +29.0 ps and hold +12.2 ps worst over the modes, static drop
       0.45%, 58,669 placed instances without taps and fill, 7.98% SLVT, and
       115.1 mW for the block with 19.8 mW of logic power on the line-rate
       workload (run release-2.2).
