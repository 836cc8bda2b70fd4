=====================
Lunette-DSK interface
=====================

1 Ports
=======

1.1 Port list
-------------

Lunette-DSK takes eight lanes from the demapper on its west edge, delivers them
to the FlexO deframer on its east edge, and is configured through the register
ring on its south edge. Every port is listed below. Ports with a clock are
sampled or launched on its rising edge, and the edge column names the side of
the block on which the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 15 7 6 11 10 12 39

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Function
   * - ``line_clk``
     - 1
     - in
     -
     - southwest
     - 1.125 GHz
     - Line clock, from the DSP core PLL
   * - ``host_clk``
     - 1
     - in
     -
     - southwest
     - 1.0 GHz
     - Host clock, from the client-side PLL
   * - ``ring_clk``
     - 1
     - in
     -
     - south
     - 250 MHz
     - Register ring clock
   * - ``scan_clk``
     - 1
     - in
     -
     - south
     - 100 MHz
     - Tester clock for shift and for the capture trigger
   * - ``line_rst_n``
     - 1
     - in
     - ``line_clk``
     - south
     - 400 ps in
     - Line domain reset, synchronous, active low
   * - ``host_rst_n``
     - 1
     - in
     - ``host_clk``
     - south
     - 400 ps in
     - Host domain reset, synchronous, active low
   * - ``ring_rst_n``
     - 1
     - in
     - ``ring_clk``
     - south
     - 2.0 ns in
     - Ring domain reset, synchronous, active low
   * - ``line_data``
     - 512
     - in
     - ``line_clk``
     - west
     - 400 ps in
     - Lane i on bits 64i+63 to 64i (section 2.1)
   * - ``line_valid``
     - 8
     - in
     - ``line_clk``
     - west
     - 400 ps in
     - Bit i qualifies lane i. There is no backpressure.
   * - ``host_data``
     - 512
     - out
     - ``host_clk``
     - east
     - 400 ps out
     - Logical lane j on bits 64j+63 to 64j (section 3)
   * - ``host_valid``
     - 1
     - out
     - ``host_clk``
     - east
     - 400 ps out
     - High for each output word
   * - ``host_lock``
     - 8
     - out
     - ``host_clk``
     - east
     - 400 ps out
     - Bit p is set while physical lane p is locked
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - south
     - 2.0 ns in
     - A flit is present on ``ring_in_data``
   * - ``ring_in_data``
     - 48
     - in
     - ``ring_clk``
     - south
     - 2.0 ns in
     - Incoming flit (section 5.1)
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - south
     - 2.0 ns out
     - A flit is present on ``ring_out_data``
   * - ``ring_out_data``
     - 48
     - out
     - ``ring_clk``
     - south
     - 2.0 ns out
     - Outgoing flit, 0 when ``ring_out_valid`` is 0
   * - ``ring_node_id``
     - 4
     - in
     - ``ring_clk``
     - south
     - 2.0 ns in
     - Node number, strapped by the top
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     -
     - Test mode (section 9)
   * - ``scan_en``
     - 1
     - in
     - static per mode
     - south
     -
     - Scan shift enable (section 9)
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - south
     - 4.0 ns in
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - south
     - 4.0 ns out
     - Scan chain outputs, 0 while ``scan_en`` is 0

1.2 Port timing
---------------

Each budget is the input or output delay outside the block, counted from the
mean clock arrival at the block's registers. Minimum input and output delays
are 0 ns. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is
loaded with 10 fF. In ``shift`` the budgets of the functional ports are
referred to ``scan_clk``. ``line_rst_n`` and ``host_rst_n`` are also timed in
``capture`` against the other fast clock with a delay of 0 ns, because each
reaches the catch flops of both halves of the FIFO clear, and in ``shift``
they are held at 1. The clocks are described in "Lunette-DSK specification",
section 2.1, and the insertion delay of the fast clocks, which the top
balances against the demapper and the deframer, in section 6.

2 Line interface
================

2.1 Lane words and bit order
----------------------------

Lane i occupies ``line_data[64i+63:64i]`` and is qualified by ``line_valid[i]``.
Bit 0 of a lane word is the first bit in time. Each lane carries a stream of
64-bit words, counted only in cycles in which its valid bit is set. On the wire
a lane may be offset by k bits (0 to 63), and stream word n then starts at bit
k of line word n. For k greater than 0, stream word n consists of bits 63 to k
of line word n as its bits 63-k to 0, and bits k-1 to 0 of line word n+1 as its
bits 63 to 64-k. For k = 0 the stream word is the line word. The offset is
constant for a lane while it is locked.

2.2 Alignment marker
--------------------

Every P stream words a lane carries a marker of two words, where P is the
effective marker period ("Lunette-DSK specification", section 3.3). Stream word
n with n mod P = 0 is the common word, equal to the 64-bit pattern register
(``PATTERN_HI``, ``PATTERN_LO``) on every lane. Stream word n with n mod P = 1 is
the lane word, whose layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Value
     - Meaning
   * - [2:0]
     - L
     - Logical lane number. L[2] set means the Y polarization.
   * - [5:3]
     - inverse of L
     - Tag check
   * - [7:6]
     - 2'b10
     - Fixed, not checked
   * - [63:8]
     - 56'h45_5454_454E_554C
     - Fixed, not checked. Bytes 1 to 7 spell "LUNETTE".

Only bits [5:0] are checked. The eight lane words are listed below for
reference.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - L
     - Polarization
     - Lane word
   * - 0
     - X
     - 64'h4554_5445_4E55_4CB8
   * - 1
     - X
     - 64'h4554_5445_4E55_4CB1
   * - 2
     - X
     - 64'h4554_5445_4E55_4CAA
   * - 3
     - X
     - 64'h4554_5445_4E55_4CA3
   * - 4
     - Y
     - 64'h4554_5445_4E55_4C9C
   * - 5
     - Y
     - 64'h4554_5445_4E55_4C95
   * - 6
     - Y
     - 64'h4554_5445_4E55_4C8E
   * - 7
     - Y
     - 64'h4554_5445_4E55_4C87

2.3 Demapper rules
------------------

The demapper must meet the rules below, under which no FIFO overflows
("Lunette-DSK specification", section 4.2).

* All eight ``line_valid`` bits are equal in every cycle.
* In every window of N consecutive ``line_clk`` cycles, each lane carries at
  most floor(8N/9) + 16 valid words (the burst limit). The longest run of
  consecutive valid cycles that the rule allows is 144.
* The skew between lanes is at most 96 words, counted as valid cycles between
  the common words of one marker instance on the earliest and the latest lane.
* The marker period on the line is at least 256 words and equals the
  ``MARKER_PERIOD`` register.

The outcome of breaking the first three rules is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule broken
     - Outcome
   * - Equal ``line_valid`` bits
     - Each lane counts only its own valid words, so it stays aligned on its
       own markers, and a lane that misses valid cycles that another lane
       carries falls that many words behind it. While the common read runs,
       this changes only the FIFO occupancies, and the words stay aligned
       unless a FIFO overflows. Before the read starts, it changes the skew,
       with the outcomes of the skew rule, and the arm then counts its gap in
       cycles in which any lane carries a word. A start that fails the skew
       check delivers no word, even when the skew changes after the check,
       and the next start that passes reads aligned words.
   * - Burst limit
     - An overflow, reported in ``SNAP_OVERFLOW`` and followed by a restart.
   * - Skew of at most 96 words
     - Read correctly up to 100 words. Beyond that, a restart by the skew
       check at every arm, an overflow or no arm at all, and from 156 words
       at a marker period of 256 a read with lanes one marker period apart
       and every lock flag set ("Lunette-DSK specification", section 11.1).

3 Host interface
================

Logical lane j occupies ``host_data[64j+63:64j]``. ``host_valid`` is 1 exactly for
each output word, and may be 1 in every host cycle. There is no backpressure,
so the deframer must accept every word. ``host_data`` is undefined while
``host_valid`` is 0.

All eight lanes of one output word carry the same stream index. Each time the
common read starts (after reset and after every clear), the first word carries
the common word of one marker instance on every logical lane, so ``host_data``
equals the pattern in all eight lanes. The second word carries the lane words,
and with ``MAP_OVERRIDE`` and ``XY_SWAP`` clear logical lane j then carries lane
number j. The following words are the consecutive stream words of every lane.

A clear started on the line side (line reset, overflow or lock loss) reaches
the host side through a synchronizer. The words already read from the SRAMs
when the host side stops reading (at most three) are still delivered. They are
correct words, older than the cause. ``host_valid`` is therefore 0 from at most
10 ns after the line edge at which the cause occurs (up to 2 line cycles to the
request, up to 2 host cycles to sample it, one through the synchronizer, one to
stop reading, three words and the output register), and it stays 0 until the
common read starts again. A host reset sets ``host_valid`` to 0 at once
(section 4). A clear requested by the skew check delivers no word of the failed
start. The latency from the line to the host is given in "Lunette-DSK
specification", section 4.1.

``host_lock[p]`` is 1 while physical lane p is in LOCK. It passes a two-flop
synchronizer and so lags the lock tracker by up to three host cycles. It is
not reordered by the crossbar.

4 Resets at the ports
=====================

The minimum length of each reset is derived in "Lunette-DSK specification",
section 2.4, and the effect of each reset on the block in section 2.3 of that
document. What each port shows during and after each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the release
   * - ``line_rst_n``
     - A line word in a cycle with ``line_rst_n`` low is ignored. ``host_valid``
       falls as for any clear from the line side (section 3).
     - The word in the first cycle with ``line_rst_n`` high is accepted like any
       other word. The lanes start to search once the line configuration has
       been loaded (section 6), so a marker that arrives before then is found
       in a later period.
   * - ``host_rst_n``
     - ``host_valid`` and ``host_lock`` are 0 from the first rising edge that
       samples ``host_rst_n`` low, and stay 0 for the rest of the reset.
     - ``host_valid`` stays 0 until the common read starts again, from the
       first arm after the host configuration has been reloaded (section 6).
       ``host_lock`` shows the synchronized lock flags within four host cycles.
   * - ``ring_rst_n``
     - A flit in a cycle with ``ring_rst_n`` low is neither performed nor
       forwarded, so ``ring_out_valid`` is 0 in the following cycle.
     - A flit in the first cycle with ``ring_rst_n`` high is performed and
       forwarded. ``STATUS[8:0]`` reads 0 for up to three ring cycles while its
       synchronizers refill.

5 Register ring
===============

5.1 Flit
--------

The ring carries one 48-bit flit per ``ring_clk`` cycle, laid out as below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 47
     - Write (1) or read (0)
   * - 46
     - Acknowledge, set by the node that performed the flit
   * - 45:44
     - Reserved, driven 0 by the sender and forwarded unchanged
   * - 43:40
     - Node number
   * - 39:32
     - Register address
   * - 31:0
     - Data. Write data for a write, and the read data once a node has
       performed a read.

5.2 Node behaviour
------------------

A flit presented with ``ring_in_valid`` in one ring cycle leaves on ``ring_out``
in the next cycle, and ``ring_out_valid`` is the previous ``ring_in_valid``. A
flit is performed when its node number equals ``ring_node_id`` and its
acknowledge bit is 0. A performed write updates the register if it is
writable, and a performed read replaces the data field with the register's
value. The node sets the acknowledge bit in both cases and forwards every other
field unchanged. A write to a read-only or unmapped address is ignored, a read
of an unmapped address returns 0, and both are acknowledged. A flit whose
acknowledge bit is already set, or whose node number differs, is forwarded
unchanged. ``ring_out_data`` is 0 in every cycle in which ``ring_out_valid`` is
0. A flit may arrive in every ring cycle.

A write takes effect at the edge that samples it, so a read in the next ring
cycle returns the new value. ``ring_node_id`` must be stable while ``ring_rst_n``
is high.

5.3 Register map
----------------

The registers are 32 bits wide at 8-bit addresses, as listed below. The last
column names the fast domains whose pending flag a write sets (section 6).

.. list-table::
   :header-rows: 1
   :widths: 8 17 8 35 15 17

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
     - Loaded into
   * - 0x00
     - ``ID``
     - RO
     - [31:0] block identifier ("LDSK")
     - 0x4C44_534B
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] ``MAP_OVERRIDE``, [1] ``XY_SWAP``
     - 0x0000_0000
     - line, host
   * - 0x02
     - ``PATTERN_LO``
     - RW
     - [31:0] pattern[31:0]
     - 0x8A6E_4907
     - line
   * - 0x03
     - ``PATTERN_HI``
     - RW
     - [31:0] pattern[63:32]
     - 0xD5B3_2F1C
     - line
   * - 0x04
     - ``MARKER_PERIOD``
     - RW
     - [15:0] words from one common word to the next
     - 0x0000_0100
     - line
   * - 0x05
     - ``THRESHOLDS``
     - RW
     - [6:0] ``ERROR_THRESHOLD``, [11:8] ``LOCK_COUNT``, [15:12] ``UNLOCK_COUNT``
     - 0x0000_5304
     - line
   * - 0x06
     - ``LANE_MAP``
     - RW
     - [3p+2:3p] logical lane of physical lane p
     - 0x00FA_C688
     - host
   * - 0x07
     - ``SNAPSHOT``
     - W, R
     - A write of any value starts a snapshot, and [0] reads busy.
     - 0x0000_0000
     -
   * - 0x08
     - ``STATUS``
     - RO
     - [7:0] lock per physical lane, [8] reading, [9] configuration pending or
       in flight
     - live
     -
   * - 0x10
     - ``SNAP_MAP``
     - RO
     - [23:0] captured lane numbers, 3 bits per physical lane as in
       ``LANE_MAP``, [24] lane swap, [25] X/Y swap, [26] map error
     - 0x0000_0000
     -
   * - 0x11
     - ``SNAP_OVERFLOW``
     - RO
     - [7:0] overflow per lane since the previous snapshot
     - 0x0000_0000
     -
   * - 0x12
     - ``SNAP_EVENTS``
     - RO
     - [15:0] restarts, [31:16] lock losses
     - 0x0000_0000
     -
   * - 0x13
     - ``SNAP_WORDS``
     - RO
     - [31:0] host words delivered
     - 0x0000_0000
     -
   * - 0x18 + p
     - ``SNAP_BAD_MARKERS`` p
     - RO
     - [15:0] bad markers of physical lane p
     - 0x0000_0000
     -

Every other address is unmapped. Bits not listed read 0 and ignore writes.
The RW registers read back the value written. ``MARKER_PERIOD`` below 256,
``ERROR_THRESHOLD`` of 64 or more, and counts of 0 are read back as written and
act as given in "Lunette-DSK specification", section 3.3. ``LANE_MAP`` is used
only while ``MAP_OVERRIDE`` is set. ``STATUS[7:0]`` and ``STATUS[8]`` pass
two-flop synchronizers into the ring domain and lag by up to three ring cycles.
``STATUS[8]`` is 1 while the common read runs, and ``STATUS[9]`` is 1 while
either pending flag is set or a transfer's handshake has not returned to idle.

6 Configuration behaviour
=========================

A write to a configuration register changes the live register at once and sets
the pending flag of each domain named in the register map. The fast domain then
loads the values that the live registers held when its transfer started, as
described in "Lunette-DSK specification", section 3.10. A write made during a
transfer reaches the fast domain in the next transfer, so the last values
written always arrive. A write reaches a fast domain that is out of reset
within 20 ring cycles. ``STATUS[9]`` reads 0 once every write has been loaded
into both domains and both handshakes are idle, within 20 ring cycles of the
last write while both fast domains are out of reset.

A change spread over several registers, such as a new pattern written as
``PATTERN_LO`` and then ``PATTERN_HI``, can reach a domain in more than one
transfer. An intermediate combination can then be in effect for a few ring
cycles, and on locked lanes it can cause bad markers. The final combination is
always loaded.

After a reset of a fast domain, that domain uses the reset values until its
reload has arrived. The lanes do not search, and after a host reset the arm
does not rise and the host does not start the common read, before then. After
a ring reset both domains receive the reset configuration. A domain whose values do not change is not disturbed.

In the line domain a new pattern, threshold or count takes effect at the edge
at which it is loaded, and a new marker period at the next predicted common
word ("Lunette-DSK specification", section 3.3). ``MAP_OVERRIDE`` is used in
the line domain only when the arm rises. In the host domain a new
``MAP_OVERRIDE``, ``XY_SWAP`` or ``LANE_MAP`` acts on the words in flight. It
is used for the word that enters the crossbar register at the second host edge
after the host domain has loaded it, and for every later word. Every output
word is crossed wholly with either the old or the new map, no restart follows,
and ``host_valid`` is not interrupted. A map that is not a permutation ORs the
lanes that share a logical number ("Lunette-DSK specification", section 3.8).

7 Snapshot and counters
=======================

A write to ``SNAPSHOT`` while busy is 0 sets busy and starts a snapshot. The
line and host domains each copy their counters and status at one of their own
edges, so the two copies are taken at unrelated instants. An event is counted
at the edge 2 cycles of its own clock after the edge at which it occurs (bad
markers, overflows, restarts and words), or 3 cycles after it (lock losses). A
copy holds the value that a counter had before the capture edge, so an event
counted at or after the capture edge goes into the next snapshot. The pipeline
only moves the snapshot boundary by these cycles, and no event is lost or
counted twice. The overflow flags are cleared at the capture edge, and an
overflow that reaches its flag at that edge sets it again for the next
snapshot. Counters keep counting during a snapshot. Busy clears within 16 ring
cycles when both fast domains are out of reset. A domain in reset answers after
its reset ends, and busy stays 1 meanwhile.

The snapshot registers read 0 while busy is 1, and after a ring reset until a
snapshot has completed, because the held copies in the fast domains take no
reset. Otherwise they hold the last snapshot, which a reset of a fast domain
does not change. The fields are counted as below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 38 10 12 12

   * - Field
     - Domain
     - Counts
     - Width
     - At its limit
     - Cleared by
   * - ``SNAP_OVERFLOW[p]``
     - line
     - Writes to the full FIFO of lane p
     - 1 bit
     - sticky
     - line reset, capture edge
   * - ``SNAP_BAD_MARKERS`` p
     - line
     - Bad markers of lane p in CANDIDATE or LOCK
     - 16 bits
     - saturates at 0xFFFF
     - line reset
   * - ``SNAP_EVENTS[31:16]``
     - line
     - Lock losses of all lanes, each lane counted when several lose lock in
       one cycle
     - 16 bits
     - saturates at 0xFFFF
     - line reset
   * - ``SNAP_EVENTS[15:0]``
     - host
     - Restarts, that is FIFO clears started by an overflow, a lock loss or
       the skew check. A clear started by ``line_rst_n`` or ``host_rst_n`` is
       not counted, and a cause that joins a clear in progress is not counted
       again. A host configuration reloaded late after a host reset starts no
       clear, because the arm waits for it, so nothing is counted.
     - 16 bits
     - saturates at 0xFFFF
     - host reset
   * - ``SNAP_WORDS``
     - host
     - Words delivered with ``host_valid``
     - 32 bits
     - wraps
     - host reset
   * - ``SNAP_MAP``
     - host
     - Map status taken at the last start of the common read
     - 27 bits
     -
     - host reset

No counter is cleared by a snapshot or by a ring reset. The map status is
described in "Lunette-DSK specification", section 3.8. Because the arm needs a
permutation while ``MAP_OVERRIDE`` is clear, a map error can only be reported
while ``MAP_OVERRIDE`` is set.

8 Requests that meet
====================

The outcome wherever two requests can meet on one register, resource or cycle
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Ring write to a configuration register while a transfer to its domain
       is in flight
     - The live register changes and the pending flag is set. The transfer in
       flight carries the values copied at its start, and the new value
       follows in the next transfer.
   * - Writes in consecutive ring cycles, to one or several registers
     - Every write takes effect in the live registers. The fast domain ends
       with the last values, and may or may not load an intermediate one.
   * - Write to a configuration register while its fast domain is in reset
     - The live register changes. The domain loads the current values after
       its reset.
   * - Write to ``SNAPSHOT`` while busy
     - Ignored, and acknowledged on the ring. No second snapshot follows.
   * - Snapshot while a counter counts
     - The copy holds the count before the capture edge. An event counted at
       or after that edge (section 7) goes into the next snapshot.
   * - Snapshot while a fast domain is in reset
     - That domain answers after its reset ends, and busy stays 1 meanwhile.
   * - Read of a snapshot register while busy
     - Returns 0.
   * - Ring reset during a snapshot or a transfer
     - Both are abandoned. The snapshot registers read 0, and the reset
       configuration is transferred to both domains.
   * - Read of a register in the ring cycle after a write to it
     - Returns the new value.
   * - ``MAP_OVERRIDE``, ``LANE_MAP`` or ``XY_SWAP`` changed while reading
     - Acts on the words in flight within 2 host cycles of the host load
       (section 6). Each word uses one map wholly, and no restart follows.
   * - ``MAP_OVERRIDE`` changed while armed
     - The line domain uses it at the next arm only.
   * - Pattern, threshold or counts changed while lanes are locked
     - Used from the load. The lock state is kept, and bad markers that follow
       lead to a lock loss after ``UNLOCK_COUNT`` markers.
   * - ``MARKER_PERIOD`` changed while lanes are locked or searching
     - Used from the next predicted common word, or from the next dwell in
       SEARCH.
   * - Lock loss in the same cycle as a line reset
     - The reset wins. The lane returns to SEARCH and no lock loss is counted.
   * - Lock loss in the same cycle as a host reset
     - One clear results. The lock loss is counted, and no restart is counted
       because the host counters are in reset.
   * - Lock loss in the same cycle as a ring reset
     - The lock loss is counted as usual.
   * - Lock loss in the same cycle as an overflow
     - One clear results. The overflow flag is set, the lock loss is counted,
       and one restart is counted.
   * - Overflow in the same cycle as a line reset
     - The reset wins, and no overflow flag is set.
   * - Overflow of several lanes in one cycle
     - Every overflow flag is set, and one clear results.
   * - Lock loss of several lanes in one cycle
     - The lock loss count rises by the number of lanes.
   * - Clear cause after the line side has stopped writing for a clear and
       before it resumes
     - The cause joins the clear and is not counted as a further restart. A
       cause after the line side resumes starts the next clear. The arm rises
       only after the clear has finished.
   * - Line word in the cycle of a clear cause, or while a clear is in
       progress
     - The word is not delivered. A word written before the write pointers
       are zeroed is discarded with the FIFO's contents, and a common word
       that meets the clear does not raise the arm, so the next read starts
       on a later marker.
   * - Skew check failing while a clear from the line side starts
     - One clear results.
   * - Line and host reset overlapping
     - One clear results, and every lane returns to SEARCH.
   * - Ring flit in the first cycle after a ring reset
     - Performed and forwarded.
   * - Line word in the first cycle after a line reset
     - Accepted into the input register like any other word. The lanes do not
       search before the first configuration load.
   * - First host cycle after a host reset
     - ``host_valid`` is 0.
   * - Flit for this node with its acknowledge already set
     - Forwarded unchanged and not performed.
   * - Write to a read-only or unmapped address
     - Ignored and acknowledged, and no pending flag is set.

9 Test interface
================

The modes are defined in "Lunette-DSK specification", section 2.5. The tester
must keep to the protocol below.

#. ``line_clk`` and ``host_clk`` run in every mode. After power-up,
   ``scan_clk`` gives at least one rising edge while ``test_mode`` is 0, at
   least 10 ns before ``test_mode`` first rises.
#. ``scan_en`` is 0 whenever ``test_mode`` is 0.
#. ``test_mode`` changes only while ``scan_en`` is 0.
#. ``scan_en`` rises no earlier than one ``scan_clk`` period (10 ns) after
   ``test_mode`` rises. Each clock controller closes its gate on a
   synchronized copy of ``test_mode``, which takes up to 3 periods of its PLL
   clock, and the switch to ``scan_clk`` must find the gate closed.
#. ``scan_en`` changes only while ``scan_clk`` is low.
#. In ``shift``, ``scan_clk`` clocks every register, the ring domain included.
   Chain c runs from ``scan_in[c]`` to ``scan_out[c]``, and the chains invert.
#. Every capture follows at least one shift cycle, a rising ``scan_clk`` edge
   with ``scan_en`` high. The first rising ``scan_clk`` edge after ``scan_en``
   falls then triggers a capture. Raising and lowering ``scan_en`` with no
   ``scan_clk`` edge between them triggers none. Each fast clock controller then passes exactly two pulses of its
   PLL clock, within 8 of its cycles, and no further pulse until ``scan_en`` has
   risen and fallen again. The two pulses end about 7 PLL periods after the
   trigger edge, so ``scan_en`` must stay low for at least one full
   ``scan_clk`` period (10 ns) after the trigger edge. Raising ``test_mode``
   while ``scan_en`` is 0 triggers no capture.
#. In ``capture`` the ring domain takes every rising ``scan_clk`` edge. Paths
   between domains are not captured, and pattern generation masks them.
#. Every clock gate behind the clock controllers has its test enable on
   ``scan_en``, so in ``shift`` every register takes every ``scan_clk`` edge.
   In ``capture`` the gates follow their functional enables, which the last
   shift has loaded: a gated register takes a launch or capture pulse only
   when its enable is 1 before that pulse. The enable of each gate must be
   stable from the fall of ``scan_en`` to the launch pulse, which holds
   because it is computed from registers that take no clock in that time.
#. ``scan_out`` is 0 while ``scan_en`` is 0, and ``scan_in`` is ignored outside
   ``shift``.
#. ``line_rst_n`` and ``host_rst_n`` are held high through every shift. The
   catch flops of the FIFO clear's reset synchronizers take ``line_rst_n``
   AND ``host_rst_n`` on their reset pins in every mode, so a reset that
   falls during a shift clears them.
#. A pattern may change ``line_rst_n`` or ``host_rst_n`` for its capture only
   while ``scan_en`` is 0 and before the trigger edge. The new values must be
   held until at least one ``scan_clk`` period after the trigger edge, so that
   they are stable through both capture pulses, and both resets must be high
   again before ``scan_en`` rises.
#. The ring clock mux (``u_ring_clock_mux``) switches on ``test_mode`` at any
   phase of ``ring_clk``, so a ``ring_clk`` pulse can be cut when
   ``test_mode`` changes. On entry this does no harm, because the ring domain
   is then loaded by shift.
#. Leaving ``capture`` for ``func`` (``test_mode`` falling) is not glitch-free.
   Each clock controller opens its gate at any phase of its PLL clock and the
   ring clock mux can cut a pulse, so the transition is supported only with
   the resets that follow it. After ``test_mode`` falls, all three resets,
   ``ring_rst_n`` included, must be applied for at least their minimum lengths
   before functional use. The test also leaves every register in an arbitrary
   state.
