=========================
Lunette-DSK specification
=========================

1 Design overview
=================

Lunette-DSK is the lane deskew and alignment-lock engine of one 400G half of a
coherent DSP. It sits between the soft-FEC output of the demapper and the FlexO
deframer, and the chip carries two instances. Eight 64-bit lanes arrive on
``line_clk``. The block finds the alignment marker in each lane, aligns every
lane to its marker, absorbs the skew between lanes in one two-clock SRAM FIFO
per lane, and delivers the eight lanes in logical order as one 512-bit word per
``host_clk`` cycle. It is implemented as one flat block in ASAP7, named
``lunette_dsk`` at every level of the flow, with about 50,000 placed instances
and eight ``fakeregfile_128x64`` SRAMs.

The ports, the line format, the registers and everything else seen at the
ports are specified in "Lunette-DSK interface".

1.1 Data path
-------------

The data path of one lane is shown below. The marker correlator and the lock
tracker sit beside the data path and only set the shift offset and the first
word that is written, so the data path carries no correlator latency.

::

   line_clk                                                          host_clk
   line_data -> input register -> shifter 1 -> shifter 2 -> SRAM ==> SRAM read
                     |                 ^                     ^           |
                     +-> correlator -> lock tracker -> arm --+    deskew controller
                                                                         |
   host_data <- output register <- crossbar register <- 8x8 crossbar <---+

1.2 Parameters
--------------

The parameters below are shared by the RTL, the reference model and the
testbench through the package ``lunette_dsk_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Parameter
     - Value
     - Meaning
   * - ``SEARCH_OFFSETS``
     - 12, set by the sizing rule of section 4.4 within 8 to 32
     - Bit offsets compared per word
   * - ``SEARCH_GROUPS``
     - ceil(64 / ``SEARCH_OFFSETS``)
     - Offset groups of a full search
   * - ``LANES``, ``WORD_BITS``
     - 8, 64
     - Lanes and bits per lane word
   * - ``FIFO_DEPTH``
     - 128 words
     - Depth of each lane FIFO, with 8-bit pointers
   * - ``CLUSTER_GAP``
     - 128 valid line cycles
     - Gap that separates marker clusters (section 3.4)
   * - ``MAX_SKEW_WORDS``
     - 96 words
     - Largest skew between lanes that the demapper may present
   * - ``SKEW_CHECK_WORDS``
     - 100 words
     - Write pointer spread that restarts the read (section 3.7)
   * - ``MIN_MARKER_PERIOD``
     - 256 words
     - Smallest effective marker period

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has four clocks, all asynchronous to each other. Their names are used
unchanged in the RTL, the constraints, the sign-off limits and the documents.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 14 14

   * - Clock
     - Frequency
     - Period
     - Source and entry
     - Setup uncertainty
     - Hold uncertainty
   * - ``line_clk``
     - 1.125 GHz
     - 0.8889 ns
     - DSP core PLL, southwest corner
     - 27 ps
     - 8 ps
   * - ``host_clk``
     - 1.0 GHz
     - 1.000 ns
     - client-side PLL, southwest corner
     - 30 ps
     - 8 ps
   * - ``ring_clk``
     - 250 MHz
     - 4.000 ns
     - register ring, south edge
     - 120 ps
     - 8 ps
   * - ``scan_clk``
     - 100 MHz
     - 10.00 ns
     - tester, south edge
     - 120 ps
     - 8 ps

The setup uncertainty of ``scan_clk`` is not set by the block's requirements
and is taken equal to that of ``ring_clk``. Every path is timed at SS (0.63 V,
100 C) with 5% OCV, and hold is timed at FF as well.

2.2 Clock domain crossings
--------------------------

Every signal that crosses between clock domains passes a two-flop synchronizer
(``lunette_dsk_sync``, or two plain flops inside a reset synchronizer of the
FIFO clear), either as Gray code or as a level of a four-phase handshake whose
data stay stable in held registers while the level crosses. The crossings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - From, to
     - Form
   * - FIFO write pointer, per lane
     - line to host
     - 8-bit Gray code
   * - FIFO read pointer once the SRAM has read the slot, per lane
     - host to line
     - 8-bit Gray code
   * - FIFO clear request and acknowledge
     - line and host
     - four-phase levels (section 3.6)
   * - ``line_rst_n`` AND ``host_rst_n``, into the FIFO clear
     - ports to line and host
     - caught by two flops at once, then two plain flops (section 3.6)
   * - Reset taken by each half of the FIFO clear
     - line and host
     - level (section 3.6)
   * - Lock flags, per lane
     - line to host and ring
     - one level per lane
   * - Reading
     - host to ring
     - level
   * - Captured lane numbers
     - line to host
     - held from the arm, taken by the host at the read start
   * - Configuration request and acknowledge
     - ring and each fast domain
     - four-phase levels with held registers (section 3.10)
   * - Configuration reload request
     - each fast domain to ring, and the host's to line
     - level
   * - Snapshot request and acknowledge
     - ring and each fast domain
     - four-phase levels with held copies (section 3.11)
   * - Capture trigger
     - ``scan_clk`` to each raw PLL clock
     - level (section 3.12)
   * - ``test_mode`` at each clock controller
     - port to each raw PLL clock
     - level (section 3.12)

The captured lane numbers are stable from the arm until the next arm, and the
host takes them only after the first write pointer change that followed the
arm has crossed, so they need no synchronizer of their own. Every crossing path
is bounded to one ``line_clk`` period (0.8889 ns) of data path delay, without
clock latency and with hold unchecked, in ``func`` and ``capture``. The bound
keeps successive Gray codes, and the held data of a handshake, ahead of the
level that announces them.

2.3 Resets
----------

Each domain has its own synchronous, active-low reset (``line_rst_n``,
``host_rst_n``, ``ring_rst_n``), timed as an input of its clock. Scan flops have
no reset pin, so every register in the block resets synchronously, except the
four flops of the FIFO clear that catch a reset of either side (section 3.6).
``line_rst_n`` and ``host_rst_n`` are registered once in every unit that uses
them (each lane front end, each FIFO side, the arm, the clear handshake, the
deskew controller, the crossbar and the ring ports), so each unit has its own
reset register beside it and the fan-out closes at the clock rate. The input
register's valid takes ``line_rst_n`` directly, so the word presented in the
first cycle after ``line_rst_n`` rises is accepted like any other word.
``host_valid`` and ``host_lock`` also take ``host_rst_n`` directly.
``ring_rst_n`` is used directly at 250 MHz.

A reset of one domain alone has the effects below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``line_rst_n``
     - Every lane returns to SEARCH. The captured lane numbers, the line
       counters and the overflow flags are cleared. Every FIFO is cleared
       through the clear handshake and the arm drops, so ``host_valid`` falls
       and stays low until the common read starts again. The line
       configuration returns to its reset values and is reloaded from the ring
       registers, and the lanes do not search until that reload has arrived.
   * - ``host_rst_n``
     - Every FIFO is cleared through the clear handshake. The lanes stay
       locked, the arm drops and is raised again at the next marker cluster,
       and ``host_valid`` stays low until the common read starts again. The
       host counters are cleared. The host configuration returns to its reset
       values and is reloaded from the ring. The arm does not rise and the
       common read does not start until that reload has arrived, however long
       the ring holds it back, so the read then starts from the first arm
       raised after the reload (section 3.7).
   * - ``ring_rst_n``
     - Every ring register returns to its reset value and the snapshot
       registers read 0. The pending flags are set, so the fast domains receive
       the reset configuration by a normal transfer, and traffic continues
       unless the configuration has changed. The counters of the fast domains
       are not cleared.

Resets may be applied together and in any order, and each then has its own
effect. Clears requested by several resets complete as one clear. The lanes
start to search only after the ring has delivered the line configuration, so
``ring_rst_n`` must have been released for the block to start. What
the ports show during and after each reset is given in "Lunette-DSK interface",
section 4.

2.4 Minimum reset lengths
-------------------------

The FIFO pointers take no reset. They are zeroed by the clear handshake of
section 3.6, whose pending, need, request and busy registers take their
asserted values in reset, so a clear runs to its end after the release, and no
lane writes until it has. The handshake holds for resets of any length, and a
reset of either side reaches the other half of the handshake whatever that
half's clock does (section 3.6). The minimum length is therefore set so that,
when a reset ends, every register of its own domain has taken its reset value.
The steps of a ``line_rst_n`` reset are listed below, and those of
``host_rst_n`` are the same in host cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles of the reset's clock
   * - Reset register of each unit, then the unit's registers
     - 2
   * - Two plain flops of the clear's reset synchronizer, then the clear's
       registers
     - 3
   * - Longest
     - 3

``ring_rst_n`` clears no FIFO. It must last until both four-phase handshakes of
the ring (configuration transfer and snapshot) are idle again. Its request
registers fall at the first reset edge (1 ring cycle), each fast domain sees the
fall and drops its acknowledge within 4 of its own cycles (at most 4 ns, one
ring cycle), and the falling acknowledge crosses the ring synchronizer in 3 ring
cycles, for a round trip of 5 ring cycles.

Each minimum below leaves a margin of at least three cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Reset
     - Steps
     - The specification's minimum
   * - ``line_rst_n``
     - 3 line cycles
     - 16 ``line_clk`` cycles (14.2 ns)
   * - ``host_rst_n``
     - 3 host cycles
     - 16 ``host_clk`` cycles (16.0 ns)
   * - ``ring_rst_n``
     - 5 ring cycles
     - 8 ``ring_clk`` cycles (32.0 ns)

The block behaves as specified for every reset of at least this length, applied
at any time, alone or together with the others, from any start state. The
testbench applies exactly these lengths.

2.5 Modes
---------

The block has three modes, named as below in the constraints and the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - ``func``
     - 0
     - 0
     - ``line_clk``, ``host_clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every register
   * - ``capture``
     - 1
     - 0
     - two ``line_clk`` pulses and two ``host_clk`` pulses from the clock
       controllers, ``scan_clk`` at the ring domain and at the controllers'
       trigger logic

Paths between domains are not captured in ``capture``, because the pulses of
the two controllers have no defined phase to each other or to ``scan_clk``.
Pattern generation masks those captures, and the crossing bound of section 2.2
is kept in ``capture`` so that no crossing is left unconstrained. In ``shift``
the functional ports keep their budgets, referred to ``scan_clk``. Outside
``shift``, ``scan_in`` is held by case analysis and each ``scan_out`` is gated
by ``scan_en``. No generated clocks are defined at the controllers. Each port
clock reaches its registers through the selected input of its mux, and the
controllers' own registers run on the raw PLL clocks in every mode. The tester
protocol is given in "Lunette-DSK interface", section 9.

Inside the line domain, the correlator stages of every lane are clocked through
clock gates (section 3.2), and synthesis may gate registers with a load enable
in groups of at least 8 bits. Every such gate has its test enable on
``scan_en``. In ``shift`` every gate is therefore open, and ``scan_clk`` reaches
every register. In ``capture`` the test enable is 0 and the functional enables
act as in ``func``: a gated register takes a launch or capture pulse only when
its enable is 1. The enables are computed from registers that the chains load,
so every pattern sets them. A gate's latch is transparent while its clock is
low, and each fast domain's clock stays low from the last shift edge to the
launch pulse, so the latch holds the value of its enable before the trigger
when the launch pulse arrives. The controllers' own gates are not among these
(section 3.12).

3 Units
=======

3.1 Lane front end
------------------

Each lane has one front end (``u_lane[i].u_front``). An input register takes the
lane word and its valid, and the valid is loaded as ``line_valid[i]`` AND
``line_rst_n`` so that a word presented during reset is ignored. The front end
keeps the previous valid word beside it, and the two form the 128-bit window W
(current word in bits 127 to 64, previous word in bits 63 to 0). A stream word
at bit offset k is W[k+63:k] (see "Lunette-DSK interface", section 2.1).
After a line reset the first valid word only becomes the previous word, and
the first valid window is formed with the second, so no window or shifted word
joins a word from before the reset with one after it.

A two-stage barrel shifter aligns the stream. Stage 1 selects by offset bits
[5:3] in steps of 8 bits and is registered, and stage 2 selects by offset bits
[2:0]. The aligned word and its valid leave stage 2 two cycles after the window.
Each shifter stage takes a word only when the word at its input is valid, and
holds its contents otherwise. The aligned word is therefore defined only
together with its valid, which is the only case in which the FIFO writes it.
The offset is set by the lock tracker and changes only in SEARCH and CANDIDATE,
while the lane writes nothing. The correlator is fed from the registered window
beside the data path.

3.2 Marker correlator
---------------------

Each lane has one correlator (``u_lane[i].u_correlator``). For every valid word
it compares the window at the ``SEARCH_OFFSETS`` offsets of one group with the
pattern register. For each offset o of the group, errors(o) is the population
count of W[o+63:o] XOR pattern, and match(o) is errors(o) <= ``THRESHOLD``. The
correlator has three pipeline stages (XOR with 16-bit partial counts, sum,
compare). It returns a match vector of ``SEARCH_OFFSETS`` bits with its valid and
with the group index that travelled down the pipeline beside its window, so a
verdict is always credited to the group that produced it.

Group g covers the offsets from base(g) = min(g x ``SEARCH_OFFSETS``,
64 - ``SEARCH_OFFSETS``) upwards. The last group therefore ends at offset 63
for every value from 8 to 32, and the search never leaves the window. The
lock tracker names the group to search in every word. In SEARCH it steps
through the groups, and in CANDIDATE and LOCK it names the group that holds the
candidate offset. The group bases for the values expected from the sizing rule
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``SEARCH_OFFSETS``
     - Groups
     - Group bases
   * - 8
     - 8
     - 0, 8, 16, 24, 32, 40, 48, 56
   * - 12
     - 6
     - 0, 12, 24, 36, 48, 52
   * - 16
     - 4
     - 0, 16, 32, 48
   * - 24
     - 3
     - 0, 24, 40
   * - 32
     - 2
     - 0, 32

The pattern must not match at any other offset of a window that holds the
common word and the following lane word. With the reset pattern, every other
offset of such a window differs from the pattern in at least 24 bits, against
the reset threshold of 4.

The correlator compares a window only when the lock tracker asks for it. The
tracker's evaluate flag (section 3.3) is a register, and a window is evaluated
when it is valid and the flag is 1 in its cycle. An evaluate bit travels down
the pipeline beside the valid bit, and each stage's registers sit behind a
clock gate (``lunette_dsk_clock_gate``) whose enable is the evaluate bit of the
stage before it. Each enable is a register output, or an AND of two register
outputs at stage 1, so every gate has most of a line cycle for its enable. The
valid pipeline is not gated and marks every valid window three cycles after
it, as before.

Outside an evaluated window the group select names no group, so the slice and
the lane word field are zero and the XOR and count logic does not toggle.
Every stage then holds the data of the most recent window that reached it. The
match vector, group and lane word field that the correlator presents with a
valid window that was not evaluated are those of the most recent evaluated
window. The lock tracker never uses them, because it asks for every window
whose verdict it reads.

Each lane keeps a copy of the pattern beside its XOR inputs. The copy loads
while the lane is in reset and in the cycle after the line domain writes its
configuration registers (at the line reset and at every configuration load,
section 3.10). It therefore equals the pattern register of the previous cycle
in every cycle after a line reset, and no window is compared with an unknown
pattern. The lock tracker's copies of the counts load in the same cycles, and
it takes the marker period only where a dwell or a prediction starts (section
3.3).

3.3 Lock tracker
----------------

Each lane has one lock tracker (``u_lane[i].u_lock``) with the states SEARCH,
CANDIDATE and LOCK. It counts the lane's valid words and uses the effective
configuration values below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Value
     - Effective value
   * - P
     - ``MARKER_PERIOD``, or 256 when the register holds less
   * - ``THRESHOLD``
     - ``ERROR_THRESHOLD``, 0 to 127, where 64 and above match every window
   * - ``LOCK_COUNT``
     - register field, or 1 when the field is 0
   * - ``UNLOCK_COUNT``
     - register field, or 1 when the field is 0

A marker at the predicted position is good when errors(k) <= ``THRESHOLD`` for
its common word and the word that follows, taken at the same offset k, passes
the tag check (bits [5:3] equal the inverse of bits [2:0]) and carries the lane
number L of the candidate's first marker. Any other marker at the predicted
position is bad. The transitions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Event
     - Next state and action
   * - SEARCH
     - A dwell of P+1 valid words ends without a candidate
     - The next group, or group 0 after the last one
   * - SEARCH
     - A word matches at one or more offsets of the group, and the next word at
       the lowest matching offset passes the tag check
     - CANDIDATE with that offset k and that lane number L, good count 1, and
       the next common word predicted P valid words later. With a
       ``LOCK_COUNT`` of 1 the tracker enters LOCK at once.
   * - SEARCH
     - A match whose next word fails the tag check
     - No change, the dwell continues
   * - CANDIDATE
     - Good marker
     - Good count plus 1, and LOCK when the count reaches ``LOCK_COUNT``
   * - CANDIDATE
     - Bad marker
     - SEARCH, with a new dwell at the same group
   * - LOCK
     - Good marker
     - Bad count cleared
   * - LOCK
     - Bad marker
     - Bad count plus 1, and SEARCH when ``UNLOCK_COUNT`` consecutive markers
       have been bad (a lock loss), with a new dwell at the group in which k
       was found

Each dwell lasts P+1 valid words, so it holds one whole marker wherever the
dwell begins. The tracker exports the lock flag (state LOCK), the lane number L,
the offset k and a flag on the aligned stream that marks each predicted common
word. The lock flag leaves a register on its way to the other domains.

A new pattern, threshold or count is used from the line edge at which the line
domain loads it, and the counts are compared as at least the effective value,
so a lowered count takes effect at the next marker. A new ``MARKER_PERIOD`` is
used from the next predicted common word, and in SEARCH from the next dwell.
The prediction and the dwell under way end at the old period, so a shorter
period never leaves a count past its end. A load does not change the state,
so a change that makes the markers bad leads to a lock loss after
``UNLOCK_COUNT`` markers.

A lane whose markers arrive without error and whose lane words pass the tag
check enters LOCK within SEARCH_GROUPS x (P+1) + (``LOCK_COUNT`` - 1) x P + 2
of its valid words after the first configuration load, plus 16 line cycles of
pipeline. A lane whose lane words fail the tag check never leaves SEARCH.

The tracker asks the correlator for the windows whose verdicts it reads
through its evaluate flag. The flag is registered from the tracker's next
state, so it follows a change of state without a cycle of delay. It is 1 in a
cycle in the cases below, and 0 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State in that cycle
     - Flag is 1
   * - SEARCH, and while the lane is in reset
     - in every cycle
   * - CANDIDATE or LOCK
     - from the cycle in which the position counter reaches the predicted
       common word until that word is valid, and from then until the next
       valid word (the lane word)
   * - CANDIDATE or LOCK
     - in the three cycles after the lane word

The lane word's verdict leaves the correlator three cycles after the lane
word. When it drops the lane to SEARCH, the windows of those three cycles come
out of the correlator in SEARCH and are judged as search windows, so they must
have been evaluated. In the locked state the correlator thus evaluates the
predicted common word, the lane word and at most three further windows in
each marker period of at least 256 valid words.

The cases below are worked cycle by cycle. Cycle 0 is the cycle in which the
predicted common word C enters the correlator, followed by the lane word L and
the words D1, D2 and so on, with ``line_valid`` high unless stated. A stage
column names the window whose data the stage takes at the end of the cycle,
and a dash means that the stage holds.

The first case is a locked lane whose marker is good.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 10 10 10 44

   * - Cycle
     - Window
     - Flag
     - Stage 1
     - Stage 2
     - Stage 3
     - Tracker
   * - -1
     - word before C
     - 0
     - \-
     - \-
     - \-
     - position reaches the last word, flag set for cycle 0
   * - 0
     - C
     - 1
     - C
     - \-
     - \-
     - predicted common word enters
   * - 1
     - L
     - 1
     - L
     - C
     - \-
     - lane word enters
   * - 2
     - D1
     - 1
     - D1
     - L
     - C
     -
   * - 3
     - D2
     - 1
     - D2
     - D1
     - L
     - result of C read (common word good)
   * - 4
     - D3
     - 1
     - D3
     - D2
     - D1
     - result of L read, verdict good, bad count cleared
   * - 5
     - D4
     - 0
     - \-
     - D3
     - D2
     -
   * - 6
     - D5
     - 0
     - \-
     - \-
     - D3
     -
   * - 7 to P-2
     - D6 on
     - 0
     - \-
     - \-
     - \-
     - results of D1 to D3 and the held data are not read

In the second case the lane is in CANDIDATE and the marker of cycle 0 is bad,
for example because L carries another lane number. Cycles 0 to 3 are as in the
first case. In cycle 4 the verdict is bad, and the tracker returns to SEARCH
with a new dwell at the same group. The flag is 1 from cycle 5 on, in every
cycle. D1, D2 and D3 leave the correlator in cycles 5, 6 and 7 with their own
results, and the tracker judges them as the first search windows, exactly as
it would if every window were evaluated. No window after L is missed.

In the third case the lane is in LOCK with ``UNLOCK_COUNT`` - 1 bad markers
counted, and the marker of cycle 0 is bad. In cycle 4 the tracker drops to
SEARCH (a lock loss) and the lock loss pulse is raised in cycle 5. From cycle
5 on the flag is 1 in every cycle, and the new dwell starts at the group in
which k was found, with D1 to D3 judged as search windows as in the second
case.

The testbench runs ``candidate_drop`` and ``lock_loss`` of the power bench
(``lunette_dsk_power_tb``) work the second and third cases at the ports. Each
places the line's own marker two words behind a second marker that then goes
missing, so that the line's common word is D1. With the flag limited to C and
L, the lane locks one marker period later than release 1.2, and both runs
fail.

In the fourth case ``line_valid`` is low in cycles 0 and 1, and C arrives in
cycle 2. The position counter counts valid words only, so it stays at the last
word and the flag stays 1 through cycles 0 to 2. Stage 1 takes nothing in
cycles 0 and 1, because its enable is the flag AND the valid, and takes C in
cycle 2. L is the next valid word, wherever it falls, and the flag stays 1
until it arrives. The three further cycles are counted in line cycles from L,
because the verdict leaves the correlator three cycles after L whatever the
valid pattern. A gap between C and L therefore moves every step by the length
of the gap and changes nothing else.

In the fifth case a new ``MARKER_PERIOD`` is loaded while the lane is locked.
The position counter keeps the end that it took when its count started, at
the candidate's find or at the previous predicted common word, and takes the
new period in the cycle in which the next predicted common word enters. A
dwell takes the period in the cycle of its first valid word. The flag is
computed from the same end as the position comparison, so the tracker asks
for exactly the window that the comparison takes as the predicted common
word, before and after the load. A pattern or threshold load while locked
changes only the values compared, and the flag does not depend on them.

3.4 Common arm
--------------

Lanes lock in different marker periods, so no lane starts writing its FIFO on
its own lock. One arm in the line domain (``u_arm``) starts all lanes on the
same marker instance. A gap counter counts the line cycles with a valid word
since the most recent predicted common word of any lane, and saturates at
``CLUSTER_GAP`` (128). It also restarts in every cycle in which any lane is not
in LOCK. A lane that locks on the marker that found it (a ``LOCK_COUNT`` of 0 or
1) gives no predicted common word for that marker, so without the restart the
arm could rise in the middle of that cluster. The arm rises at a predicted
common word that arrives with the gap counter at 128, provided that every lane
is in LOCK, that the lane numbers form a permutation of 0 to 7 or
``MAP_OVERRIDE`` is set, that no FIFO clear is in progress, and that the host
configuration has been loaded. The last condition is the host port's reload
request (section 3.10) through a two-flop synchronizer in the arm, so no lane
writes its FIFO before the common read may start. The host reset that raises
that request also starts a clear, which drops the arm.

The marker period is at least 256 words and the skew at most 96 words, so the
common words of one marker instance form a cluster in which every gap is at most
96 words, and clusters are at least 160 words apart. The arm therefore rises at
the first common word of a cluster. From then each lane writes from its own next
predicted common word at or after the arm, and every aligned valid word after
it. The lane whose word raised the arm writes that word, and so does every lane
whose predicted common word arrives in the same cycle. The lane numbers are
captured at the arm and held until the next arm, and they are 0 after a line
reset until then.

The arm drops on a line reset, on a host reset (through the clear handshake),
on an overflow of any lane, on a lock loss of any lane and on a restart by the
skew check. Every drop comes with a FIFO clear, and the arm rises again under
the same rule once the clear has finished. With ``MAP_OVERRIDE`` clear, lanes
whose numbers do not form a permutation are never armed. This is seen as every
lock bit set in ``STATUS`` with ``STATUS[8]`` (reading) low.

3.5 Lane FIFO
-------------

Each lane has one FIFO (``u_fifo[i]``) built on one ``fakeregfile_128x64``
behind the wrapper ``lunette_dsk_sram``. The write side runs on the line clock
and the read side on the host clock. The FIFO follows "Fifofum: FIFO generator",
section Asynchronous flip-flop based FIFOs, with binary and Gray pointers of 8
bits, Gray pointers crossing through two-flop synchronizers, and a reset from
either side that clears both pointers. Here that reset runs as the clear
handshake of section 3.6, because a pointer that jumps to zero changes several
Gray bits at once and must not be sampled by the other side.

The writer sees an occupancy of write pointer minus synchronized read pointer.
The read pointer that crosses is a copy that advances one host edge after the
read pointer, at the edge on which the SRAM reads the slot, so the writer counts
the slot being read as occupied. A write to a FIFO whose writer occupancy is 128
is an overflow. The word is dropped, the lane's overflow flag is set, and a
clear with re-arm follows.
The reader sees an occupancy of synchronized write pointer minus read pointer
and derives the registered flags "at least one word" and "at least two words"
from it. Each SRAM has its own read address register and read enable register
beside it, and the read pointer and the count behind the flags advance on the
edge that loads the read enable.

3.6 FIFO clear
--------------

Every FIFO clear clears both pointers of all eight lanes and drops the arm. It
is started by the causes below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause
     - Side that starts it
   * - ``line_rst_n``
     - line
   * - ``host_rst_n``
     - host
   * - Overflow of any lane
     - line
   * - Lock loss of any lane while armed
     - line
   * - Skew check at the read start (section 3.7)
     - host

A clear is a handshake between the two sides (``u_fifo_clear``), in which the
line side leads. The line side steps a two-bit Gray phase through IDLE (00),
REQUEST (01), CLEARED (11) and RELEASE (10), and the host side copies the
phase that its synchronizer shows into a phase register of its own, which
crosses back to the line side. The line side takes a step only when its
synchronized copy of the host phase equals its own phase. Each step changes
one bit, so at most one bit of the phase is in flight at any time, whatever
the ratio of the clocks. A line cause raises the request at once. A host cause
raises a host request, which the line side answers with a request of its own
once it is idle. A clear runs as follows:

#. The line side steps to REQUEST, and from then on ignores its synchronized
   read pointers and writes nothing.
#. The host side copies REQUEST, stops reading, ignores its synchronized write
   pointers, and zeroes its read pointers in every cycle in which its copy
   shows REQUEST.
#. The line side sees the host copy of REQUEST, zeroes its write pointers in
   one cycle and steps to CLEARED in the next.
#. The host side copies CLEARED and uses the write pointers again. A host
   cause that arrived after the host entered REQUEST keeps it busy, with its
   host request raised, until the next clear.
#. The line side sees the host copy of CLEARED and resumes. It then steps to
   RELEASE and to IDLE, each after the host copy has followed.

The host resumes first and the line side after it, so the host resumes with
both pointers at zero, and the line side with the read pointer and its
synchronized copies at zero. A cause that arrives in IDLE or RELEASE starts
the next clear. One that arrives in REQUEST or CLEARED joins the clear in
progress.

A reset of either side resets both halves of the handshake. ``line_rst_n`` and
``host_rst_n`` are combined, and each half has a reset synchronizer
(``lunette_dsk_reset_sync``) on its own clock. Two catch flops clear at once
when the combined reset falls, also while the half's clock is stopped, and two
plain flops then pass the caught reset to the half's registers, so each half
takes the reset and leaves it only at edges of its own clock. Until it has
taken the reset, a half can still take up to two steps on what it saw before.
The second catch flop rises once the reset is released and holds the half's
registers, and it tells the other half, through two plain flops on that
half's clock, that this half has taken the reset. Each half leaves the reset
only after the other half has taken it, so neither half acts on a phase from
before the reset once it has left it. A half's busy output is asserted while
its reset holds it. The handshake then runs a clear from its reset values
(line pending and busy, host need, host request and host busy asserted). The
pointers take no reset, so no pointer jumps while the far side uses it. The
four catch flops are the block's only registers with an asynchronous reset.
The registers of the handshake (phase, pending, clearing, busy, need,
request, pointer-clear and restart) and the plain flops of the reset
synchronizers reset synchronously or take no reset.

The catch flops take the reset ports in every mode. The tester holds both
resets high through every shift, and a pattern that sets one low before its
capture clears the catch flops of both halves. Every register of the
handshake is on a scan chain of its own clock domain, each catch flop through
a scan multiplexer in front of its data input, because no ASAP7 scan flop has
a reset pin. A shift leaves the handshake in an arbitrary state, so after test
mode all resets must be applied ("Lunette-DSK interface", section 9).

The four catch flops depart from the requirements, which make every reset
synchronous because the scan flops have no reset pin. A reset of one side
must reach the other half of the handshake while that half's clock is
stopped, which no synchronous reset does (review table, W5).

The ordering rules are listed below with what each guards. Each rule has a
deliberate fault in the sign-off configuration, and the proof below fails on
each fault.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Rule
     - Guards against
     - Fault
   * - The write pointers are zeroed only after the host copy shows REQUEST
     - a jump of the write pointer that the host still samples
     - ``clear_write_zeroed_on_request``
   * - The read pointers are zeroed only while the host copy shows REQUEST
     - a jump of the read pointer that the line side samples
     - ``clear_read_zeroed_before_request``, ``clear_read_zeroed_on_release``
   * - The host phase reaches the line side through its synchronizer
     - a step taken on a copy that the host has not finished
     - ``clear_phase_unsynchronized``
   * - The line side leaves CLEARED only when the host copy shows CLEARED
     - a line side that resumes while the host still zeroes its read pointers
     - ``clear_resume_before_host_copy``
   * - The line side leaves RELEASE only when the host copy shows RELEASE
     - two steps in flight, which the host can see as a request
     - ``clear_step_without_host_copy``
   * - CLEARED follows the cycle in which the write pointers are zeroed
     - a host that resumes before the zero write pointer is written
     - ``clear_cleared_before_zero``
   * - A half leaves the reset only after the other half has taken it
     - a step taken on a phase that the other half had before its reset
     - ``clear_half_leaves_before_partner``

Two waits are kept that no fault shows to be needed. The line side leaves IDLE
only when the host copy shows IDLE. Without this wait a new request can
follow RELEASE before the host has copied it, and the host can see CLEARED
for one cycle while it is not busy, which changes nothing. The wait keeps one
bit in flight, on which the argument above rests. The host need keeps the
host busy after a host cause that arrives during a clear, so that every skew
restart of section 3.7 is followed by a clear of its own. No property of the
proof depends on it. Each half also catches the reset of either side, which no
fault shows to be needed either: with the line half catching ``line_rst_n``
alone, ``pointers_cleared`` is still proved, because a host reset clears the
host half's taken flag, which then holds the line half in reset too.

The clear and the pointer logic of one FIFO are proved with both clocks
free-running, with the ratio free in both directions, each crossing bit free
to arrive one destination cycle late, independently of the others, and with
resets of either side of the minimum length at any time, overlapping and
released in either order. The register file holds no pointer state and is
left out. The properties below hold in every state after start-up.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Property
     - Statement
   * - ``host_write_pointer_fresh``
     - While the host is not busy, its synchronized write pointer is no
       older than the last clear.
   * - ``line_read_pointer_fresh``
     - While the line side is not busy, its synchronized read pointer is no
       older than the last clear.
   * - ``pointers_cleared``
     - Neither side leaves a clear before both pointers have been zeroed.
   * - ``line_resumes_at_zero``, ``host_resumes_at_zero``
     - Each side resumes with both pointers and their synchronized copies at
       zero, the write pointer counting only words written since.
   * - ``occupancy_in_range``, ``no_overflow``, ``no_underflow``
     - Neither pointer passes the other, and no read or write leaves the
       range of 0 to 128 words.
   * - ``host_view_behind``, ``line_view_ahead``
     - The host never sees more words than are written, and the line side
       never sees more free space than there is.
   * - ``host_write_value_fresh``, ``line_read_value_fresh``
     - While a side is not busy, no value that its synchronized pointer held
       before a clear that changed the pointer is still in its synchronizer.
   * - ``line_frees_after_read``, ``no_overwrite``
     - While the line side is not busy, it counts a slot as free only once
       the SRAM has read it, and no write reaches a slot that the SRAM has
       still to read.
   * - ``published_after_read``, ``published_after_write``
     - The read pointer that the FIFO drives into the line side's
       synchronizer counts only the slots that the SRAM has read, and the
       write pointer that it drives into the host side's only the slots that
       the SRAM has written.
   * - ``published_line_phase``, ``published_host_phase``,
       ``published_host_request``, ``published_line_taken``,
       ``published_host_taken``
     - Each synchronizer of the handshake takes the register meant for it:
       the line phase, the host phase, the host request and each half's
       second catch flop.

With the ratio free, the line side can write up to the full depth between
two host edges, so at the host's resume the write pointer is bounded by the
depth (128). ``make clear-proof`` proves the handshake properties by PDR, once
with resets of the minimum length and once with resets of one cycle, and
proves by PDR, with those properties assumed, that a side that is not busy
has its synchronized copies settled: the line side's read copies always, and
its write copies unless the host side's own reset has just reset them. It
proves the pointer properties by induction over one step of the global clock,
with the properties of both PDR tasks assumed. Lemmas make them inductive, and
are proved with them:

* Each pointer and its synchronized copies form a chain, oldest copy first,
  that spans at most the depth. The read chain starts at the count of slots
  that the SRAM has read. A copy in flight counts with the code before the
  latest step, and a copy joins the chain once enough far edges have passed
  since the last clear of its pointer or reset of its synchronizer.
* While either side runs, the read chain, the read pointer, the write chain
  and the write pointer form one chain that spans at most the depth.
* The power-up reset reaches the registers of each half at the third edge of
  its clock. From the host's entry into a clear of its own to its resume, the
  read pointer is being zeroed or is fresh, and the write pointer is fresh
  while the line side shows CLEARED.
* A pointer is fresh from its clear until its first step, and a fresh
  pointer and its settled copies are zero.

Each pointer property is proved by a task of its own, in which the other
pointer properties are assumed in the first step only, so the tasks together
prove that all hold at once. The proof was seen to fail on a write that
ignores the full flag (``make clear-pointer-fault``). Two faults of the
sign-off configuration drive a pointer into its synchronizer early: the read
pointer at the edge that loads the read, as release 2.0 did, and the write
pointer one line edge before the SRAM write. ``published_after_read`` and
``published_after_write`` fail on them. The proof's late models take the net
that the RTL drives into each synchronizer, so a fault of that wiring reaches
the proof.

The clock ratio has no bound, and either clock may stop while the other runs
("Lunette-DSK integration notes", section 10).

3.7 Deskew controller and read decision
---------------------------------------

The deskew controller (``u_deskew``) ANDs the flags of the eight FIFOs at the
centre of the block. A read is enabled in a host cycle only when every lane
holds a word that has not been read. When a read was enabled in the previous
cycle every lane must show at least two words, and otherwise at least one. No
read takes an unwritten address, and no slot is lost while every lane holds two
words or more.

The common read starts when every lane holds at least one word, which is the
common word of its first marker, and not before the host configuration has
been loaded after a host reset. The arm waits for that load too (section
3.4), so a read after a late load starts from an arm raised after the load,
and the earliest lanes then hold no more than the skew and the words of the
start decision, as section 4.2 assumes; the late load causes no clear. At
that start the controller compares the eight synchronized write pointers,
which count from zero after the clear and do not wrap before the start. If the largest minus the smallest exceeds
``SKEW_CHECK_WORDS`` (100), it requests a clear. The limit is the skew limit of
96 words plus the words that the synchronizers and the start decision let one
lane write before another is seen. The comparison is pipelined (a register,
two stages of maximum and minimum, and the compare), so its verdict lines up
with the first read two edges after that read is loaded. When it fails, the
three reads issued before it are dropped on their way to the output register,
so no word is delivered, and reading stops until the clear has started. Once
started, the read runs in every host cycle in which every lane has a word, and
the level ``reading`` stays high until the next clear. The check catches a
spread of 101 to 127 words within one cluster. Its blind spot for a skew of
``CLUSTER_GAP`` or more is given in section 11.

3.8 Crossbar
------------

The crossbar (``u_crossbar``) places the physical lanes at their logical
positions. Logical output lane j takes the physical lane p whose captured lane
number is j when ``MAP_OVERRIDE`` is clear, or whose ``LANE_MAP`` entry is j when
it is set. When ``XY_SWAP`` is set, logical lanes j and j XOR 4 are then
exchanged. The crossbar is built as an AND-OR of one-hot selects, so a logical
lane to which no physical lane maps carries zero, and a logical lane to which
several map carries the OR of their words. The one-hot selects are registered
beside the crossbar from the map in use, so a new map acts on the words in
flight within 2 host cycles of its load and never restarts the read. The
crossbar output is registered in the crossbar register and again in the output
register, which drives ``host_data`` and ``host_valid``.

The map status is derived from the captured lane numbers when the common read
starts. A lane swap is reported when the captured map is not the identity, an
X/Y swap when physical lanes 0 to 3 all carry lane numbers 4 to 7 and lanes 4 to
7 carry 0 to 3, and a map error when the numbers are not a permutation. The
status covers the captured map only, so a ``LANE_MAP`` that is not a permutation
is used as written and is not reported. An X/Y swap on the line is corrected by
the captured map like any other lane swap, and ``XY_SWAP`` is an additional
exchange on top of the map.

3.9 Ring node
-------------

The ring node (``u_ring``) forwards every flit one ``ring_clk`` cycle later and
performs the flits addressed to it. It holds the live registers, one pending
flag per fast domain, the configuration transfer and the snapshot master, and it
synchronizes the lock flags and the reading level for ``STATUS``. A line port
and a host port in the fast domains load the configuration, keep the counters
and take the snapshot copies. The flit, the registers and the behaviour seen at
them are specified in "Lunette-DSK interface", sections 5 to 8.

3.10 Configuration transfer
---------------------------

The ring registers are the live copy of the configuration. Each fast domain
holds its own copy of the fields it uses, loaded from held registers in the ring
by a four-phase level handshake. The ring keeps one pending flag per fast domain.
It is set by every write to a register with a field of that domain and by a
reload request from that domain. The reload request is raised by the domain's
reset (reset value 1) and held until the domain has loaded a configuration.
The host's request also holds the arm down (section 3.4).
The line domain takes only ``MAP_OVERRIDE`` from ``CONTROL`` and nothing from
``LANE_MAP``, so a write to ``LANE_MAP`` sets only the host flag and a write to
``CONTROL`` sets both. A transfer runs as follows:

#. When a pending flag is set, no transfer to that domain is in flight and
   its acknowledge is low, the ring copies the domain's fields into its held
   registers and clears the flag.
#. The ring raises the request in the next cycle.
#. The fast domain sees the request, loads its configuration from the held
   registers and raises its acknowledge.
#. The ring drops the request when it sees the acknowledge.
#. The fast domain drops the acknowledge when it sees the request fall, and the
   ring may start the next transfer once it sees the acknowledge low.

A write only changes the live copy and sets the pending flag, so the held
registers never change during a transfer and the last write always reaches
the fast domain. A write in the cycle in which a transfer starts leaves the flag
set, because the held copy takes the value from before that write.

3.11 Snapshot
-------------

A write to ``SNAPSHOT`` sets busy and raises one snapshot request, a four-phase
level handshake, to both fast domains. Each domain, on one of its edges, copies
its counters and status into held copies, clears its flags that count since the
previous snapshot, and raises its acknowledge. The ring drops the request once
both domains have acknowledged, and clears busy once both acknowledges are low
again. The held copies change only while a snapshot is in flight, and they take
no reset, so the ring passes them to a read only while no snapshot is in flight
and once a snapshot has completed since the ring reset. Each event passes a
register on its way to its counter, and the lock losses of the eight lanes are
summed in one more stage, so the snapshot boundary lies a few cycles before the
capture edge. What the snapshot registers return and when is specified in
"Lunette-DSK interface", section 7.

3.12 Clock controllers
----------------------

Each fast domain has one clock controller at its root (``u_line_occ``,
``u_host_occ``), built as ``lunette_dsk_occ``. It clocks every register of its
domain, and the line controller also clocks the SRAM write ports while the host
controller clocks the SRAM read ports. The clock path is a clock gate
(``lunette_dsk_clock_gate`` on ``ICGx1_ASAP7_75t_SL``) on the PLL clock, followed
by a clock mux (``lunette_dsk_clock_mux``, an ``AO22x2_ASAP7_75t_SL`` with its
select inverter) that selects ``scan_clk`` when ``test_mode`` AND ``scan_en``
is 1. Both are SLVT cells (section 6) and are kept as instantiated through
synthesis. The mux select is a combinational function of these two ports only,
so case analysis fixes it in every mode.

The gate is open in ``func``. When ``test_mode`` rises, the gate closes on a
copy of ``test_mode`` taken through a two-flop synchronizer on the raw PLL
clock, 2 to 3 PLL periods later, so its latch never samples an enable edge
that is asynchronous to its clock. The raw ``test_mode`` term keeps the gate
open, and its output known, in ``func``. When ``test_mode`` falls, that term
opens the gate at once, at any phase of the PLL clock, so leaving test mode is
not glitch-free and is supported only with the resets that follow it
("Lunette-DSK interface", section 9).

In ``capture``, the rising ``scan_clk`` edge after ``scan_en`` falls is the
trigger. A trigger register on ``scan_clk`` passes it through a two-flop
synchronizer on the raw PLL clock to a 2-bit pulse counter and a capture-enable
register, both on the raw PLL clock. The gate then passes exactly two PLL pulses
(launch and capture) and stays closed until ``scan_en`` rises. The controller's
own registers are not scanned and have no functional reset. The two trigger
registers on ``scan_clk`` clear at a rising ``scan_clk`` edge while
``test_mode`` is 0 or ``scan_en`` is 1, and the registers on the PLL clock
clear while ``test_mode`` is 0 or ``scan_en`` is 1.

The test enable of the controller's own gate is tied to 0 rather than to
``scan_en``. With ``scan_en`` on it the gate would pass the PLL clock throughout
``shift``, and the mux would switch away from a running clock when ``scan_en``
falls, cutting a pulse. Tied to 0, the gated clock is low whenever the mux
select changes. Every other clock gate in the block has its test enable on
``scan_en`` (section 2.5).

The ring domain has a plain mux (``u_ring_clock_mux``, the same wrapper) that
selects ``scan_clk`` whenever ``test_mode`` is 1. It switches at any phase of
``ring_clk``, so a ``ring_clk`` pulse can be cut when ``test_mode`` changes.
The ring domain is loaded by shift after the entry to test mode, and it needs
``ring_rst_n`` after test mode is left.

A gate-level simulation of each controller must show exactly two
functional-rate pulses per capture, none during ``shift``, and no glitch at the
entry to test mode or at either change between ``shift`` and ``capture``
(testbench run ``occ``).

4 Budgets
=========

4.1 Latency
-----------

The latency is measured from the start of the ``line_clk`` cycle in which the
first line word of the most-delayed lane's marker common word is presented at
the west port, to the ``host_clk`` edge at which that word is loaded into the
output register. It is measured with the FIFOs empty and ``line_valid`` high, at
the first read after a clear, and it is given in host cycles rounded up. The
stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 12 14 18

   * - Stage
     - Clock
     - Cycles
     - ns
   * - Word at the west port, sampled by the input register
     - line
     - 1
     - 0.89
   * - Next line word completes the window
     - line
     - 1
     - 0.89
   * - Shifter stages 1 and 2
     - line
     - 2
     - 1.78
   * - SRAM write, write pointer and its Gray copy
     - line
     - 1
     - 0.89
   * - Phase to the next host edge and two-flop synchronizer
     - host
     - up to 3
     - 3.00
   * - Availability flags
     - host
     - 1
     - 1.00
   * - Read enable, read pointer and skew check
     - host
     - 1
     - 1.00
   * - SRAM read
     - host
     - 1
     - 1.00
   * - Crossbar register
     - host
     - 1
     - 1.00
   * - Output register
     - host
     - 1
     - 1.00
   * - Total
     -
     -
     - 12.44

The total is 12.44 ns, or at most 13 host cycles against the specification's
limit of 14. With a more favourable phase it is 12 host cycles. The margin is
one host cycle, so no host stage may be added. If the latency run measures more
than 13, the crossbar register is merged into the output register. The figure
is measured by the testbench run ``latency`` at 11 host cycles.

4.2 FIFO depth and the burst limit
----------------------------------

The host reads at most one word per host cycle, which is 8/9 of a word per line
cycle. All eight ``line_valid`` bits are equal, so the lanes keep a constant
skew and the earliest lane holds the skew plus what the latest lane holds. The
latest lane's writer occupancy is the words in flight around the pointer loop
plus what the input delivers above the read rate. The demapper must keep that
excess within 16 words. In every window of N line cycles the host reads about
8N/9 words, so a lane may carry at most floor(8N/9) + 16 valid words in any
such window. This burst limit is a requirement on the demapper ("Lunette-DSK
interface", section 2.3). The worst writer occupancy of the earliest lane is
built up as below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Words
   * - Skew between the earliest and the latest lane
     - 96
   * - Words written while the latest lane's pointer crosses and the read is
       decided (3 + 1 + 1 host cycles, 5.6 line cycles)
     - 6
   * - Reads not yet seen by the writer (the SRAM read, 1 host cycle, then
       the read pointer synchronizer, 3 line cycles)
     - 4
   * - Burst allowance above the read rate
     - 16
   * - Host edges short by one in a window, from the phase
     - 1
   * - Total, against a depth of 128
     - 123

The margin is 5 words. A run of R consecutive valid cycles is allowed while
R <= floor(8R/9) + 16, that is while ceil(R/9) <= 16, so the longest run is
144 cycles (144 valid words against floor(1152/9) + 16 = 144). The testbench
runs ``line_rate`` (no overflow under the rule) and ``overflow`` (an overflow
beyond it) pass.

4.3 Throughput
--------------

The throughput is fixed by the clocks, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Line capacity, 8 x 64 bits at 1.125 GHz
     - 576 Gb/s
   * - Host capacity, 512 bits at 1.0 GHz
     - 512 Gb/s
   * - Coded line rate
     - 478.7 Gb/s
   * - ``line_valid`` duty at the coded line rate
     - 83.1%
   * - ``host_valid`` duty at the coded line rate
     - 93.5%
   * - Sustained workload, ``line_valid`` on 7 cycles in 8
     - 504 Gb/s, 98.4% host duty

The read decision must therefore be taken in every host cycle. The output can
never exceed the offered load, so the throughput is measured on the sustained
workload offered above the line rate, from the first read over whole periods
of the valid pattern, with every word checked. A second run at exactly the
coded line rate, with valid runs up to the burst limit, checks that no word is
lost and gives the activity for power. The testbench run ``workload`` measures
503.9 Gb/s with 504 Gb/s offered, against the specification's goal of
478.7 Gb/s.

4.4 Sizing rule
---------------

``SEARCH_OFFSETS`` moves the size most, because the correlators grow with it and
the rest of the block does not. The rule sets it within 8 to 32 to the value
whose placed instance count comes nearest 50,000. Placed instances are the
standard cells after placement and repair, without tap and fill cells. No
logic is added or removed to reach a size.

The trial synthesis at the planned 16 offsets gave 58,076 cells, so four
smaller values were synthesized and placed as well (runs sizing-8 to
sizing-16). Their counts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``SEARCH_OFFSETS``
     - Synthesized cells
     - Placed instances
   * - 8
     - 42,414
     - about 43,500 (estimated from the tap count of its neighbours)
   * - 9
     - 44,910
     - 46,100
   * - 10
     - 45,668
     - 47,732
   * - 12
     - 50,351
     - 51,768
   * - 16
     - 58,076
     - 60,207

Twelve offsets come 1,768 above 50,000 and ten come 2,268 below it, so
``SEARCH_OFFSETS`` is 12. A full search takes six groups, the last based at
bit 52. Every value placed with positive slack on ``line_clk``, so timing did
not decide the choice. Release 2.0 adds three clock gates and seven registers
to each lane and keeps the offset count. Its cell count is taken at its first
synthesis, which has not been run.

5 Floorplan
===========

5.1 Core size
-------------

The core is sized so that the synthesized cell area, with scan flops, plus the
SRAMs fills 54% of it, with a width-to-height ratio of 1.6. The planning
estimate, to be replaced by the trial synthesis figures, gives the sizes below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planning estimate
     - Trial synthesis, 12 offsets
   * - Standard cells, with scan flops
     - 8,200 um2
     - 8,173 um2
   * - Eight SRAMs of 8.36 x 33.6 um
     - 2,250 um2
     - 2,247 um2
   * - Core area at 54%
     - 19,350 um2
     - 19,298 um2
   * - Core at 1.6:1
     - 176 x 110 um
     - 175.608 x 109.890 um

The trial synthesis column comes from the floorplan of the routed run
(section 12). The outline is fixed at RTL freeze.

5.2 Regions
-----------

The floorplan follows the data from west to east. The regions are sized from
the unit areas at even density. The lanes hold about 78% of the logic and take
about 60% of the width, the SRAM field with the logic between its rows about
30%, and the crossbar strip the rest. The widths are derived again from the
trial synthesis areas. The regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - West, about 60%
     - Eight lane bands, lane 0 at the south and lane 7 at the north, each
       beside its own ``line_data`` and ``line_valid`` pins
   * - Middle, about 30%
     - SRAMs of lanes 4 to 7 in a row flush with the north core edge and of
       lanes 0 to 3 flush with the south edge, pins facing west, with a pin
       channel on that side for the hold buffers of the SRAM inputs. Between
       the rows are the FIFO pointers, the synchronizers and the deskew
       controller at the centre of the block, with the ring node south of them.
   * - East, the rest
     - Crossbar, crossbar register and output register, with the ``host_data``,
       ``host_valid`` and ``host_lock`` pins on the east edge in logical lane
       order
   * - Southwest corner
     - ``line_clk`` and ``host_clk`` pins, with both clock controllers beside
       them
   * - South
     - Ring, reset and test pins, near the ring node

5.3 Routing layers
------------------

Signals are routed on M1 to M7 only, because M8 and M9 carry the power grid of
the top. SRAM read data crosses the SRAM rows on M5 to M7, which the macros
leave free.

6 Clock trees
=============

Each fast tree starts at its controller's mux at the southwest corner. It must
reach its farthest sink within 350 ps of the port, through the controller, with
at most 80 ps of skew over its registers and SRAM clock pins, in ``func`` and
``capture``. The host tree is the longer one, about 150 um east and 100 um north
to the east strip. Each tree is built as a trunk on M6 and M7 with a
double-width rule to the centre of its sinks, and then as a tree with its wires
estimated on M5. The SRAM clock pins join the register tree after it has been
built, so the macros are not clocked early. The ring tree is short and has no
insertion target.

The planning estimate of the insertion delay at the farthest line sink is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Element
     - RVT below the trunk
     - SLVT throughout
   * - Clock controller (gate and mux)
     - 97 ps
     - 97 ps
   * - Trunk, SLVT
     - 60 ps
     - 60 ps
   * - Tree below the trunk, four levels
     - 235 ps
     - 113 ps
   * - Total, against 350 ps
     - 392 ps
     - 270 ps

Both fast trees and the controllers' clock-path cells are therefore built in
SLVT. They take about 700 instances, near 1.3% of the block, against the
specification's SLVT limit of 25% of instances. A trial tree at the floorplan
confirms the estimate before RTL freeze. The routed trees came out larger
than the estimate, at 15.7% SLVT instances, because timing repair also picks
SLVT cells; the share is still well inside the limit.

7 SRAM timing
=============

Each ``fakeregfile_128x64`` has 128 words of 64 bits, a write port on ``wclk``
and a read port on ``rclk``, with all pins on its west edge on M4. Its Liberty
is a single typical view, so sign-off scales the macro's late arcs and its
setup and hold checks by 1.10 and its early arcs by 0.90, at both corners. Its
Verilog model does not match its ports, so the project uses its own model of
the macro, and the macro has no GDS, so it is a black box in DRC and LVS. The
arcs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Arc
     - Typical view
     - With derate
   * - Clock to read data
     - 218 ps
     - 240 ps
   * - Setup of address, data and enables
     - 50 ps
     - 55 ps
   * - Hold of address, data and enables
     - 50 ps
     - 55 ps

The read path leaves about 700 ps of the 1,000 ps period, after the 30 ps
uncertainty and the OCV derate, for one 8:1 mux level and the wire to the
crossbar strip. The write path carries the data from the shifter's stage-2
register and the address and enable from registers beside the macro, and meets
the 55 ps setup within the ``line_clk`` period. The 55 ps hold is met by
buffers in the pin channel west of each macro. Every timing figure that
involves the SRAMs rests on the typical-only view and is an estimate.

8 Power grid and IR drop
========================

The grid has M1 and M2 rails, M5 straps, M6 straps and M7 straps. The M7
straps are the block's supply pins, and the top's M8 straps feed them. The
block draws about 6.6 W/mm2, so the grid is sized for current density as
listed below. Over each SRAM, M5 straps 1.08 um apart pick up every M4 supply
bar of the macro and climb to the M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Layer
     - Width (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the rows
   * - M5
     - 0.12
     - 2.7
     - taps every rail through a via stack from M2
   * - M6
     - 0.288
     - 2.7
     - taps every M5 strap
   * - M7
     - 0.544
     - 5.4
     - supply pins, at least one of each net over every SRAM

Static drop is analysed with the supply fed only where the top's M8 straps
cross the M7 straps, at the pitch and positions that "Lunette-DSK integration
notes", section 6, asks of the top (M8 straps 5.4 um apart on each net).

The requirement of 2.5% per rail covers the block and the top together,
because their drops add. It is shared as below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share per rail
     - At 0.7 V
   * - Block, from its M7 pins to the cells
     - 1.0%
     - 7.0 mV
   * - Top, from its bumps to the block's M7 pins
     - 1.5%
     - 10.5 mV
   * - Total
     - 2.5%
     - 17.5 mV

The block is held to its share, and the top keeps the rest. The sign-off
checks the whole 2.5% as the specification's limit, and the block's 1.0% as a
goal of the project. The drop is measured by the sign-off's power grid analysis
on the routed block, with the activity of the testbench run ``line_rate``.

9 Scan
======

Every functional flop becomes an ``SDFHx1`` scan flop after the floorplan, and
the chains are stitched by location after the first global placement. There are
16 chains, split between the line, host and ring domains in proportion to their
flops, and no chain mixes domains or ends on the first stage of a synchronizer.
ASAP7 scan flops have only a QN output, so the chains invert. The clock
controllers' own registers are not scanned. After stitching, each chain end
reaches ``scan_out`` through an AND with ``scan_en``. The shift through every
chain is checked by the project's scan shift simulation.

10 Sign-off targets
===================

The block is done when the sign-off passes at both corners in all three modes
and the project's own checks pass. Every target is listed below with its limit
and the check that measures it. The measured figures of each release are
listed with its release run in the table of targets and results of the
project's README.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Target
     - Limit
     - Checked by
   * - Sign-off at SS and FF in ``func``, ``shift`` and ``capture``
     - pass
     - full sign-off run
   * - Setup and hold of ``line_clk``
     - 0.8889 ns, 27 ps setup and 8 ps hold uncertainty
     - sign-off timing
   * - Setup and hold of ``host_clk``
     - 1.000 ns, 30 ps and 8 ps
     - sign-off timing
   * - Setup and hold of ``ring_clk``
     - 4.000 ns, 120 ps and 8 ps
     - sign-off timing
   * - Corners
     - SS 0.63 V 100 C with 5% OCV, hold also at FF
     - sign-off timing
   * - West inputs, east outputs
     - 400 ps input and output delay
     - sign-off port budgets
   * - Ring ports
     - 2.0 ns each way
     - sign-off port budgets
   * - Skew within ``line_clk`` and within ``host_clk``
     - 80 ps in ``func`` and ``capture``
     - insertion and skew script
   * - Insertion delay, through the controller
     - 350 ps
     - insertion and skew script
   * - SLVT share
     - 25% of instances
     - SLVT count script
   * - Latency, most-delayed lane's word to the east output, FIFOs empty
     - 14 host cycles
     - testbench run ``latency``
   * - Throughput
     - 478.7 Gb/s
     - testbench run ``workload``
   * - Static IR drop per rail, 6 mW per SRAM
     - 2.5%, of which the block 1.0%
     - sign-off power grid
   * - Signal routing layers
     - M1 to M7
     - sign-off routing
   * - Starting utilization and aspect
     - 54%, 1.6:1
     - floorplan check in CI
   * - Size
     - about 50,000 placed instances, 100,000 cells at most
     - sizing record, sign-off size check
   * - Clock controllers, gate level
     - two pulses per capture, none in ``shift``, no glitch at the entry to
       test mode or between ``shift`` and ``capture``
     - testbench run ``occ``
   * - Scan chains
     - shift through every chain
     - scan shift simulation
   * - Control outputs after reset
     - no unknown value
     - four-state simulation

11 Limitations
==============

The block has the known limitations below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limitation
     - Description
   * - Skew beyond the demapper's rule
     - A skew of up to 100 words is read correctly. Beyond it the block
       restarts at every arm, overflows or never arms, and from 156 words at
       a marker period of 256 it can read the lanes one marker period apart
       with every lock flag set and nothing reported (section 11.1). The
       block relies on the demapper's skew rule of 96 words ("Lunette-DSK
       interface", section 2.3).
   * - Leaving test mode
     - The fall of ``test_mode`` is not glitch-free in either clock controller
       or in the ring clock mux, so all three resets must follow it.
   * - ``LANE_MAP`` contents
     - A ``LANE_MAP`` that is not a permutation is used as written (lanes that
       share a logical number are ORed) and is not reported.

11.1 Skew beyond the demapper's rule
------------------------------------

The skew S is counted as in the demapper's rule, in valid words between the
common words of one marker instance on the earliest and on the latest lane. P
is the effective marker period. The outcome of a skew beyond 96 words follows
from three properties of the design. Sections 3.4 and 3.7 leave the first and
the third open, and they are taken from the RTL.

* The gap counter is cleared in the cycle of a predicted common word and
  counts the valid words after it. A common word therefore raises the arm only
  when at least 129 valid words (``CLUSTER_GAP`` + 1) have passed without a
  common word of any lane.
* The lanes after that gap start on the marker instance of the common word
  that raised the arm, and the lanes before it start on the next instance.
  Every lane writes in the same valid cycles, so the spread that the skew
  check compares equals the skew between the first and the last lane to start
  (S when the arm rises at the earliest lane, P - g when it rises after a gap
  of g words inside the cluster).
* After a failed check the lane that started first keeps writing until the
  clear stops the line side. The clear sets the line side's busy register 10
  or 11 line cycles after the last lane's first write, through the write
  pointer synchronizer with its phase, the availability flag, the first read,
  the two check stages, the restart and request registers and the request
  synchronizer. Less the reads of the failed start that the writer has seen
  (section 3.5), the first lane gains E words in that time, at most 9, or 10
  when a synchronizer resolves one edge late. It overflows when the spread
  plus E reaches the depth of 128. With 7 of 8 line cycles valid, at least 8
  of those 10 cycles carry a word, so E is then at least 5.

The outcomes at a marker period of 256 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Skew (words)
     - Arm
     - Seen at the ports
   * - 0 to 100
     - at the earliest lane
     - Read correctly.
   * - 101 to 117
     - at the earliest lane
     - Restart by the skew check at every arm, one per marker period in
       ``SNAP_EVENTS[15:0]``. No word is delivered, ``host_lock`` and
       ``STATUS[7:0]`` stay all set, and ``SNAP_OVERFLOW`` stays 0.
   * - 118 to 127
     - at the earliest lane
     - As for 101 to 117, and the earliest lanes also overflow at an arm
       where the skew plus E reaches 128, which ``SNAP_OVERFLOW`` shows. With
       7 of 8 cycles valid they overflow at every arm from 123 words.
   * - 128
     - never
     - No word, no restart and no overflow. Every lane stays locked and
       ``STATUS[8]`` stays 0.
   * - 129 to 255
     - after the widest gap inside the cluster, g words, when g is at least
       129, and never otherwise
     - With g of 156 or more, every output word carries on the lanes before
       the gap the stream words one marker period later than on the other
       lanes (cluster split). The pattern and the lane words appear on all
       lanes at their usual places, all lock flags stay set, and no restart or
       overflow is reported. With g from 139 to 155, as for 101 to 117. With
       g from 129 to 138, as for 118 to 127. With g of 128 or less, as for
       128. For two groups of lanes g is the skew.
   * - 256 or more
     - as for the skew less 256
     - As for the skew less 256, and lanes whose skews differ by whole marker
       periods are read that many periods apart.

For a marker period P above 256 the rows up to 127 words are unchanged. From
128 to P - 129 words every arm ends in an overflow of the lanes that start
first, which ``SNAP_OVERFLOW`` and ``SNAP_EVENTS[15:0]`` show, and no word is
delivered. From P - 128 words the arm rises only after a gap g of at least 129
words inside the cluster, or never, and the spread P - g then has the outcome
of a skew of that many words in the rows above. A cluster split is therefore
possible from P - 100 words.

The spread is compared exactly in the RTL. In silicon a write pointer that
changes at the sampling edge can be seen one word off, so a skew of exactly
100 words can fail a start now and then, and the next arm then tries again.

The testbench checks the rows at a marker period of 256 in the runs
``skew_limit`` (100 words, every word checked), ``skew_check`` (101 words),
``skew_overflow`` (123 words), ``skew_gap`` (128 words) and ``skew_split``
(two groups 156 words apart, every word checked against the split).

12 RTL freeze
=============

The RTL is frozen at commit 291a9bf, where ``SEARCH_OFFSETS`` was set to 12 by
the sizing rule. The trial clock tree confirmed the insertion estimate before
the freeze. Every later change to the RTL needs a reason from a report, a
review or a failing test. The outline that the 54% starting utilization gave
is listed below.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 177.768
     - 112.050
     - 19,918.9
   * - Core
     - 175.608
     - 109.890
     - 19,297.6
