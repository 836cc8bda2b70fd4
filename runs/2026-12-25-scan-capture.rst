=========================================
Scan capture on releases 1.0, 1.1 and 1.2
=========================================

The scan capture simulation (``make scan-capture``, testbench
``tb/scan_capture_tb.sv``) runs the tester protocol of "Lunette-DSK
interface", section 9, at gate level on a routed netlist in the simulator's
four-state mode, with zero delay. Each of 64 random patterns loads every
chain through ``scan_in``, sets every register that no chain loads to
unknown (the two clock controllers aside), sets the resets, runs the capture
(two pulses from each clock controller and two ``scan_clk`` edges in the ring
domain) and unloads every chain. ``flow/scan_registers.py`` traces the chains
from ``scan_out`` back to ``scan_in`` in the netlist, checks them against the
chain report, and lists the registers that no chain loads. The check fails on
any unknown bit in an unload outside the macro shadow, and names the
registers behind it.

Even patterns hold all three resets high through the capture. Odd patterns
pull ``ring_rst_n`` low together with ``line_rst_n`` (13 patterns),
``host_rst_n`` (9) or both (10). A pattern sets its resets after ``scan_en``
falls and before the trigger edge, and holds them through both pulses. All
resets are high through every shift.

1 Macro shadow
==============

The eight SRAMs are modelled as a pattern generator with their functional
model but no initialization sees them: all 128 words and the read register of
each are unknown at the start of every capture, and both ports work as the
model gives them. Each pattern runs twice, first with the macros unknown and
then, 666 ``scan_clk`` cycles later at the same clock phase, with drawn
words. A register unknown only in the first pass is in the shadow. The shadow
must count exactly 1,024 registers, or the check fails.

.. code-block:: text

   macro shadow: 1024 registers unload unknown only through macro read data
     u_crossbar.crossbar_q                              512
     u_crossbar.host_data_q                             512

The crossbar register takes the selected lanes' read data at every
``host_clk`` edge without an enable, and the output register takes the
crossbar register at the next edge. Each pattern alone shows 704 to 960 of
them unknown. The shadow is the same on all three releases.

2 Runs
======

All runs used seed 1, 64 patterns and 2 threads, on routed layouts whose
DEFs have the checksums of the release runs (release 1.0 ffe71040...,
release 1.1 3b7cb004...) and, for release 1.2, on the first layout of its
ECO stage (79505a80...). Runs capture-1.0 and capture-1.1 are ``make
scan-capture-release-1.0`` and ``make scan-capture-release-1.1``, and
capture-1.2 is ``make eco2-scan-capture``. Run capture-1.1-no-unknown is
``make scan-capture`` on the release 1.1 layout with
``SCAN_CAPTURE_UNKNOWN=0``. The first two were also made on the build folder
of run release-1.1 and gave the same lines.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 10 24

   * - Run
     - Loaded by no chain
     - Resets-high patterns failing
     - Resets-low patterns failing
     - Shadow
     - Result
   * - capture-1.0
     - 0
     - 0 of 32
     - 0 of 32
     - 1,024
     - pass, 20 s
   * - capture-1.1
     - 16
     - 32 of 32
     - 0 of 32
     - 1,024
     - fail, 32 errors
   * - capture-1.1-no-unknown
     - 16
     - 1 of 32
     - 0 of 32
     - 1,024
     - fail, pattern 0 only
   * - capture-1.2
     - 0
     - 0 of 32
     - 0 of 32
     - 1,024
     - pass, 21 s

In capture-1.1 the 16 registers of the clear with an asynchronous reset are
loaded by no chain, so they are unknown at every capture, and a resets-high
capture leaves 5 to 12 of them unknown. Through them, 338 to 484 chain
registers unload unknown in each resets-high pattern, among them the clear's
own synchronizers (``u_host_request_sync`` and ``u_line_phase_sync`` in all
32 patterns) and the pointer, occupancy and read enable registers of all eight
FIFOs. Each failure names the clear's registers, as in pattern 0:

.. code-block:: text

   pattern   0  resets high   unknown in unload: shadow  768, other  395, unloaded 10
   unknown after capture, loaded by no chain: u_fifo_clear.host_need_q,
       u_fifo_clear.host_phase_q[0], u_fifo_clear.host_phase_q[1], ...

Every resets-low pattern of release 1.1 passed, because the asynchronous
reset brings the clear to its reset state. This failure of release 1.1 is the
reason for the release 1.2 ECO.

Without the step that sets the unloaded registers unknown, release 1.1 failed
only in pattern 0, where unknowns from power-up remained. Pattern 1, with
resets low, reset the clear, and shift then gave it known data, so the other
31 resets-high patterns passed and hid the fault. The bench gives no verdict
at all without the step on a netlist whose chains load every register.

In capture-1.2 every register but the 20 of the clock controllers is on a
chain (9,704 of 9,724), and every resets-low pattern left the clear in its
reset state: both phases IDLE, line pending and busy, host need, request and
busy asserted, the synchronizer stages at 0.

3 Phases of the clear
=====================

``flow/capture_states.py`` groups the patterns of a run's log by the line
and host phases of the clear, as loaded before the capture and as found after
it. For capture-1.2 it gave the table below. The resets-high patterns load 14
of the 16 pairs of phases, all but IDLE with IDLE and RELEASE with CLEARED.

.. code-block:: text

   class        loaded line  loaded host  after line   after host   patterns
   resets high  CLEARED      CLEARED      RELEASE      IDLE         50
   resets high  CLEARED      CLEARED      RELEASE      RELEASE      44
   resets high  CLEARED      IDLE         CLEARED      CLEARED      22 38
   resets high  CLEARED      IDLE         RELEASE      RELEASE      30 36
   resets high  CLEARED      RELEASE      RELEASE      REQUEST      40
   resets high  CLEARED      REQUEST      CLEARED      IDLE         6
   resets high  CLEARED      REQUEST      RELEASE      CLEARED      28
   resets high  IDLE         CLEARED      IDLE         IDLE         14
   resets high  IDLE         RELEASE      IDLE         RELEASE      24
   resets high  IDLE         REQUEST      IDLE         IDLE         52
   resets high  IDLE         REQUEST      IDLE         REQUEST      20
   resets high  RELEASE      IDLE         IDLE         IDLE         0
   resets high  RELEASE      IDLE         RELEASE      IDLE         18
   resets high  RELEASE      IDLE         RELEASE      REQUEST      42
   resets high  RELEASE      RELEASE      IDLE         CLEARED      12 34 58
   resets high  RELEASE      REQUEST      IDLE         CLEARED      54
   resets high  RELEASE      REQUEST      RELEASE      RELEASE      2
   resets high  REQUEST      CLEARED      CLEARED      RELEASE      10
   resets high  REQUEST      CLEARED      CLEARED      REQUEST      46
   resets high  REQUEST      CLEARED      REQUEST      IDLE         60
   resets high  REQUEST      CLEARED      REQUEST      REQUEST      16
   resets high  REQUEST      IDLE         CLEARED      CLEARED      4
   resets high  REQUEST      IDLE         CLEARED      IDLE         62
   resets high  REQUEST      IDLE         RELEASE      CLEARED      26
   resets high  REQUEST      IDLE         REQUEST      REQUEST      48
   resets high  REQUEST      RELEASE      CLEARED      IDLE         56
   resets high  REQUEST      RELEASE      CLEARED      RELEASE      8
   resets high  REQUEST      REQUEST      REQUEST      REQUEST      32
   resets low   IDLE         IDLE         IDLE         IDLE         1 3 5 7 ... 63

In release 1.1 both phases are unknown before every resets-high capture. The
host phase ends known IDLE in patterns 2, 14, 32, 52, 54 and 60, and partly
known in 14 more. Release 1.0 has a different, synchronous clear, all on the
chains, and its check passed.

4 Faulty inputs and limits
==========================

``make scan-capture-fault`` on release 1.0 failed the check on each faulty
input: an open D pin on ``u_arm.gap_q[4]`` (named in the summary of unknowns,
64 patterns), a shadow count one short (``macro shadow of 1024 registers,
expected 1023``), and a chain input tied at SI pin 5000 (``chain 0: net 1'b0
has no driver``).

The run has zero delay, and paths between the domains are simulated rather
than masked, which is deterministic here because both passes capture at the
same phase. The macro model is not a strict black box: a word written by a
line pulse and read by a host pulse in one capture would read back known. A
register whose unknown needs both macro data and another unknown can count
as shadow when the drawn words of the second pass mask the other. The shadow
count of 1,024 is the union over the 64 patterns of seed 1. The bench writes
into the cell models' notifiers and the macro model's variables by
hierarchical reference, which the simulator accepts with a warning. Unloaded
values are checked for unknowns and for agreement between the two passes,
not against a reference.
