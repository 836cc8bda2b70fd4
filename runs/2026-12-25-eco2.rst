=====================================================
Functional ECO of the FIFO clear's scan access (1.2)
=====================================================

Release 1.1 left the 16 registers of its FIFO clear with an asynchronous
reset off the scan chains, and the scan capture simulation fails on it in
every pattern that holds the resets high (run capture-1.1, in the scan
capture record). Release 1.2 puts them on the chains by a functional ECO on
the routed release 1.1 database. The source change (``eco/eco2.patch``)
gives each reset synchronizer of the clear a test-mode bypass, so that the
reset pins follow the ports' combined reset while ``test_mode`` is 1; the
scan multiplexers are added by the layout stage, like all scan in the block.

1 Start
=======

``make eco1-layout`` rebuilt the release 1.1 database in this session's
build folder. ``make release-checksums`` found both earlier DEFs equal to
those of their release runs:

.. code-block:: text

   build/flow/final/lunette_dsk.def: OK
   build/eco1/flow/final/lunette_dsk.def: OK

2 The stage
===========

``make eco2-layout`` synthesizes the 1.2 sources with the release 1.1
synthesis script. Synthesis names the clear's flops after their reset
polarity, which the bypass turned round (``$_DFF_PN*`` became
``$_DFF_PP*``), so ``flow/eco2_names.py`` gives the 12 flops their 1.1
names back before ``flow/eco1_cones.py`` pairs the registers and copies the
changed cones; without it the stage rebuilt 7 flops and 39 gates.
``flow/eco1_patch.tcl`` places the cone copies beside the clear with every
other cell locked. ``flow/eco2_scan.tcl`` puts an AO22 scan multiplexer in
front of each of the 16 flops (one shared inverter of ``scan_en``), and
splices the flops of each domain into its chains ahead of an existing flop,
filling the shortest chains first, so that no chain changes its first or last
register. ``flow/eco2_setup.tcl`` moves patch inputs off the start layout's
hold buffers and behind its port buffers, and repairs setup on the patch
alone. ``flow/eco1_route.tcl`` routes the changed nets, repairs hold to 8 ps
and slew on them, and refills. The chains are traced again on the final
layout and must equal the stage's report.

Run eco2-1 was the first version. Its patch cell ``eco2_cell_5`` read
``line_rst_n`` and ``host_rst_n`` on the port nets, so the sign-off's
electrical check failed (``port_buffers 2 ports meet logic with no buffer or
pad between: host_rst_n, line_rst_n``), and the host side had +2.4 ps of
setup in the flow's timing. Run eco2-2 added the step that moves every patch
input on an input port's net behind that port's buffer. The ports then meet
their buffers first, and the flow's worst setup rose to +20.4 ps. The stage
takes 2 minutes 30 seconds on 6 threads and gave the same DEF in two runs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - eco2-1
     - eco2-2
   * - Cells added
     - 60
     - 57 (16 cone copies, 16 AO22, 1 inverter, 24 repair buffers)
   * - Cells removed, resized, moved
     - 12, 0, 0
     - 12, 0, 0
   * - Nets rerouted, nets removed
     - 119, 12
     - 117, 12
   * - Fill cells changed
     - 288
     - 271
   * - Router violations after detailed route
     - 0
     - 0
   * - Final DEF checksum
     - 79505a80...
     - 767274cc...

The 12 removed cells are gates and buffers of release 1.1 that fed the
clear's synchronizer resets (``eco1_cell_22`` to ``eco1_cell_31``,
``eco1_load_slew15484``, ``hold14481``) and two gates of
``u_fifo_clear.u_host_request_sync``; the frozen check lists them under
``except``.

The chains that changed are listed below. The host domain holds 1,909 flops
on three chains of at most 637, and the ring chain and line chains 0 to 10
are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chain
     - Domain
     - Release 1.1
     - Release 1.2
   * - 11
     - ``line_clk``
     - 612
     - 619 (7 flops of the clear)
   * - 12
     - ``host_clk``
     - 635
     - 636 (1)
   * - 13
     - ``host_clk``
     - 629
     - 637 (8)
   * - 14
     - ``host_clk``
     - 636
     - 636

3 Sign-off of eco2-2
====================

Run trial-1.2 is ``signoff run signoff/lunette_dsk_eco2.toml -j 4`` on the
eco2-2 layout in this session's build folder, with the working tree of
commit 7635ad5; it is not a run from a clean checkout, and no record or
release run of release 1.2 had been made when it ran. It took 49 minutes, beside two
DRC draws, and ended in

.. code-block:: text

   SIGNOFF FAIL lunette_dsk_eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, levels
   error run: runs/signoff.csv has no row for lunette_dsk_eco2: run once with --record, and commit it

The record check fails because no record run of the configuration exists
yet; every other check passed. The frozen check applied and passed (6 of 6,
12 changes under ``except``), equiv and rtl passed with ``scan_en`` at 0,
all 8 faults of the clear were caught, and crossings passed in every mode
(18 of 18). At the release bars, which count the design's own bench, lines
and branches read 100.0% and 98.9% and mutants 29 of 30 and 17 of 20, as in
release 1.1: mutants 11, 90 and 101 survive that bench and are killed by
``clear_stall``, ``skew_check`` and ``reset_full`` of the second bench, and
102 survives both (proved equivalent at the lock tracker's ports in release
1.0). Every own check of release 1.2 passed on the same layout: the scan
shift (16 chains), the scan capture (run capture-1.2), the pin check (1186
pins), views-check (4590 arcs at each corner), sdc-check, the SLVT share,
both clock controller simulations, the reset simulation, the clock report,
the clear's proof, the bench of the clear and the RTL equivalence.

The main figures against run release-1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1 (release-1.1)
     - Release 1.2 (trial-1.2)
   * - Setup slack, worst mode, SS (ps)
     - +31.0
     - +26.0 (capture)
   * - Recovery slack, worst, SS (ps)
     - +65.9 (capture)
     - +28.1 (func and capture)
   * - Hold slack, worst mode, FF (ps)
     - +12.9
     - +12.8 (shift)
   * - Removal slack, worst, FF (ps)
     - +19.8 (shift)
     - +37.1 (capture; shift holds the resets at 1)
   * - Slew, capacitance and fanout
     - pass
     - pass (19 of 19 electrical items)
   * - Skew, ``line_clk`` and ``host_clk``, SS (ps)
     - 38.5 and 39.4
     - 37.7 and 39.1 (flow's parasitics, own clock report)
   * - Static drop, worse rail (%)
     - 0.576
     - 0.576
   * - Power, line-rate workload (mW)
     - 129.63
     - 129.63
   * - SLVT share (%)
     - 6.21
     - 6.24 (3563 of 57069)

4 Worst setup path
==================

The worst setup path of release 1.2 runs from ``line_rst_n`` to
``u_fifo_clear.u_line_phase_sync.stage2_q[1]`` (the host side's
synchronizer of the line phase) under the 888.9 ps bound of the crossing
from ``line_clk`` to ``host_clk``, in ``capture`` at SS, with +26.0 ps:

.. code-block:: text

   0.4000    0.6330 ^ input external delay
   0.0069    0.6400 ^ line_rst_n (in)
   0.0359    0.6759 ^ eco1_load_slew15485/Y (BUFx2_ASAP7_75t_R)
   0.0406    0.7165 ^ eco1_load_slew15483/Y (BUFx5_ASAP7_75t_R)
   0.0466    0.7630 ^ eco1_cell_26/Y (AND2x2_ASAP7_75t_R)
   0.0486    0.8117 ^ eco2_cell_1/Y (OA222x2_ASAP7_75t_SL)
   0.0130    0.8247 v eco2_cell_15/Y (INVx2_ASAP7_75t_SL)
   0.0105    0.8352 ^ eco2_cell_16/Y (NOR2x2_ASAP7_75t_SL)
   0.0003    0.8355 ^ u_fifo_clear.u_line_phase_sync.stage2_q[1]$_DFF_P_/D
             0.8614   data required time (0.8889 max_delay, 0.0275 setup)

The stages read as follows. The port's input delay of 400 ps counts from the
mean ``line_clk`` arrival (233 ps). Two buffers of release 1.1 carry the port
to the AND of both resets (``eco1_cell_26``). ``eco2_cell_1`` is the test
mode bypass of the host half, mapped to an OA222. Its output is the host
half's reset, and the inverter and NOR are the synchronous reset of the line
phase synchronizer (a scan flop with no reset pin). In ``capture`` the path
is real, since a pattern's reset reaches these flops combinationally, but the
tester changes the reset before the trigger edge, several PLL periods ahead of
the first pulse. In ``func`` the same path has +29.9 ps: synthesis mapped the
bypass with a redundant term (stage 2 AND (reset OR stage 2) with
``test_mode`` at 0), so the port keeps a structural path that cannot change
the output. The worst path of release 1.1 (lane 5, lock group select into
the correlator's adder, +31.0 ps) is unchanged. The worst recovery path
(+28.1 ps, ``host_rst_n`` to the reset pin of the line side's first
synchronizer stage) is that of release 1.1 (+65.9 ps there) with two buffers
more: the setup step of the stage buffered the net of the ports' AND
(``eco2_rebuffer15500`` and ``eco2_rebuffer15495``), which now also drives
both bypasses, and the path still passes the two hold buffers of release 1.1.

5 Not run or open
=================

The record and release runs of release 1.2 were made after this record
(runs record-1.2 and release-1.2, each with its own record). The layout
stage's repair used the block's flow constraints, which do not count the
reset ports from the other fast clock; the sign-off's removal margins of the
far-side paths (+37 ps and more) needed no repair. DRC draws of the ECO's
windows are listed in section 6.

6 DRC windows of the ECO
========================

``flow/eco1_windows.py`` on the 1.1 and 1.2 DEFs finds 30 windows that hold
an added cell or a wire of a rerouted net. Seeds 1, 2, 3, 13, 14, 16 and 26,
which took these windows on the layouts of releases 1.0 and 1.1, and the new
seeds 29 and 30 were drawn on the eco2-2 layout (``signoff run
signoff/lunette_dsk_eco2.toml --only drc --seed N -j 2 --out ...``, each in a
folder of its own, two at a time beside run trial-1.2 and CI, 16 to 20
minutes each). Every draw ended in ``PASS drc 3 of 3 items passed``, with
43,086 to 46,533 stock markers that the sign-off does not judge.
``flow/drc_window_map.py`` on the eco2-2 DEF with these nine draws and the
default draw of trial-1.2 shows 25 of the 30 ECO windows drawn and 171 of the
die's 216 windows in all. The other five ECO windows (10,0, 10,1, 11,0, 13,0
and 16,0) are among the 18 windows that no draw has taken on any layout, and
seeds 29 and 30 took none of the 18 either. No own DRC of them was run.

Further draws on the layout of run record-1.2 (the same DEF, sha256
767274cc...) then took those five windows. Seeds 31 to 85 were started one
or two at a time, each with its own ``--out``, beside runs record-1.2 and
release-1.2 (seeds 54, 56, 78, 80, 82 and 84 were not started). The sign-off
writes its 44 window clips about 100 to 140 s into a draw, before the deck
runs; a shell loop outside the repository mapped each draw's clips to their
windows as ``flow/drc_windows.py`` does and stopped the draw before its deck
ran if it took none of the five windows still undrawn. 40 draws were stopped
so and judged nothing. Seeds 44 and 45 took 10,1, which seed 41 had already
taken, and were stopped by hand while their decks ran. The seven draws that
ran to the end all passed:

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Seed
     - Window of the five
     - Result
   * - 35
     - 16,0
     - ``PASS drc 3 of 3``, 44,988 stock markers in 15 rules
   * - 38
     - 16,0
     - ``PASS drc 3 of 3``, 46,323 stock markers in 13 rules
   * - 41
     - 10,1
     - ``PASS drc 3 of 3``, 45,509 stock markers in 14 rules
   * - 42
     - 10,1
     - ``PASS drc 3 of 3``, 45,630 stock markers in 15 rules
   * - 52
     - 11,0
     - ``PASS drc 3 of 3``, 47,206 stock markers in 14 rules
   * - 76
     - 13,0 and 10,1
     - ``PASS drc 3 of 3``, 44,193 stock markers in 15 rules
   * - 85
     - 10,0 and 10,1
     - ``PASS drc 3 of 3``, 43,951 stock markers in 15 rules

``flow/drc_window_map.py`` on the record-1.2 DEF with the default draw of
run record-1.2 and the 16 seeded draws (1, 2, 3, 13, 14, 16, 26, 29, 30, 35,
38, 41, 42, 52, 76 and 85) finds 190 of the die's 216 windows drawn on the
release 1.2 layout, and ``flow/eco1_windows.py`` between the record-1.2
DEFs of releases 1.1 and 1.2 finds the same 30 ECO windows (57 changed cells,
117 rerouted nets). Each of the 30 is in at least one passing draw, so every
window that holds an ECO cell or a rerouted net of release 1.2 has been
checked by the sign-off's deck. On this layout 26 windows are in none of
these draws (median signal wire 609 um, against 2,070 um for the drawn
windows); draws of the other layouts are not counted here. The sign-off does
not say why a draw takes a window, and this record gives no reason either.
Stopping draws by their windows chose which seeds were run to the end, by
window alone: the 40 stopped draws ended before their decks ran, and the
markers of seeds 44 and 45, stopped for a window already taken, were not
read.
