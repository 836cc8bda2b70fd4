=========================
Lunette-DSK design review
=========================

1 Findings
==========

The plan of Lunette-DSK was reviewed against its requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Findings R1 to R13 come from that review. The plan was then changed, and the
review of the changed plan gave S1 to S3. Every finding below is a fault shown
by its failing case, and the specification ("Lunette-DSK specification") holds
the fix. The findings are listed below with the test or run that covers each. A
testbench run named here passes in the sign-off's bench check at commit
d31652f unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 16 offsets and a ``LOCK_COUNT`` of 3, a lane at offset 5 locks two
       markers before a lane at offset 40 and starts writing two markers
       earlier, so it overflows on every restart, or with a 200-word marker
       period it is read one period ahead with every lock flag high.
     - high
     - No lane writes on its own lock. One arm, raised at the first common word
       of a cluster once all lanes are locked, starts every lane on the same
       marker instance. The marker period is at least 256 words, and the write
       pointers are compared at the read start.
     - Runs ``groups``, ``resets`` and ``workload`` (pass)
   * - R2
     - A host reset while reading at 96 words of skew clears both pointers at
       once while the locked lanes keep writing, so the read restarts on words
       96 apart with every lock flag high.
     - high
     - Every FIFO clear, whatever its cause, drops the arm, re-arms all lanes
       together and keeps ``host_valid`` low until the common read starts
       again.
     - Run ``resets`` (passes)
   * - R3
     - A host reset of 5 cycles lets the host read stale words and then see an
       occupancy of 126, and a read pointer that jumps from 45 to 0 changes
       five Gray bits at once and can be sampled as 62, which the writer takes
       for an overflow.
     - high
     - The clear runs as a request and acknowledge in which the far side stops
       using its synchronized pointer, clears and acknowledges before the near
       side resumes. Each reset lasts at least that round trip.
     - Run ``reset_min`` (passes)
   * - R4
     - False paths or clock groups between ``line_clk``, ``host_clk`` and
       ``scan_clk`` in ``capture`` leave the Gray pointers, reset requests,
       lock flags and configuration unconstrained, and the sign-off fails in
       ``capture`` at both corners.
     - high
     - ``capture`` keeps the crossing bound of ``func`` (one ``line_clk``
       period without clock latency, hold unchecked), and pattern generation
       masks the crossings that are not captured.
     - Early sign-off run in all three modes (passes on the placed block at
       28ba9bc), then the full sign-off run
   * - R5
     - In ``shift`` the functional ports had no delay or one that no limit
       covered, the controllers' PLL-clocked registers had no uncertainty, and
       the scan ports had no entry in ``func`` and ``capture``.
     - high
     - The limits cover every clock and port in all three modes, with the
       functional ports referred to ``scan_clk`` in ``shift``. Outside
       ``shift``, ``scan_in`` is held by case analysis and ``scan_out`` is
       gated by ``scan_en``.
     - Early sign-off run in all three modes (passes at 28ba9bc)
   * - R6
     - The unit estimates add up to 57,220 cells rather than 48,000, so the
       planned 165 x 103 um core starts near 62% and the placed count lands
       near 63,000 at 16 offsets.
     - high
     - The sum is corrected, the core and the regions are sized from the trial
       synthesis area, and the sizing rule sets ``SEARCH_OFFSETS``.
     - Trial synthesis and the sizing record (made at d9e5817: 12 offsets,
       51,768 placed instances)
   * - R7
     - The front ends and correlators, about 6,400 um2 of cells, were planned
       into a west band of about 6,800 um2 while the middle and east sat near
       23% density.
     - high
     - The regions are sized from the unit areas at even density, with the
       lanes at about 60% of the width, and derived again after trial
       synthesis.
     - Placed density map (run place-12) and global-route congestion of the
       routed run
   * - R8
     - The controller (97 ps), an SLVT trunk (60 ps) and four RVT buffer levels
       (235 ps) give about 390 ps at the farthest line sink, against 350 ps.
     - high
     - Both fast trees and the controllers' clock-path cells are built in SLVT,
       with wires estimated on M5, for about 270 ps and about 700 SLVT
       instances.
     - Trial clock tree at the floorplan, then the insertion and skew script
       in ``func`` and ``capture`` (trial tree 251 and 275 ps at place-12;
       the clock report on the routed block gives 269 and 260 ps)
   * - R9
     - A marker that enters at word P-2 of a dwell is judged after the group
       has stepped and is lost or credited to the wrong group, and at 24
       offsets the last group runs past the window so that offsets 48 to 63
       are never searched.
     - medium
     - The group index travels with its window, each dwell lasts P+1 words, and
       the last group starts at 64 minus ``SEARCH_OFFSETS``.
     - Run ``groups``, with a marker in the last words of a dwell and the
       reference model at 8, 12, 16, 24 and 32 offsets (pass)
   * - R10
     - With two visible words and a gap behind them, a read pointer that
       advances one cycle after the enable lets the flags count two reads in
       flight, so a third read takes an unwritten address and the lane falls
       out of step.
     - medium
     - The read pointer and the count behind the flags advance on the edge that
       loads the enable, and each SRAM has its own address register beside it.
     - Run ``two_words`` (passes)
   * - R11
     - A valid pattern of 256 valid and 52 idle cycles is exactly the line
       rate, yet each run of 256 valid cycles adds 28 words and takes the
       earliest lane at 96 words of skew to about 133 of 128.
     - medium
     - A limit on the longest valid run was set as a requirement on the
       demapper. It is replaced by the burst limit of S1.
     - Runs ``line_rate`` and ``overflow`` (pass)
   * - R12
     - At exactly 478.7 Gb/s offered, a 10 us window counts 9,349 or 9,350
       words (478.67 or 478.72 Gb/s) depending on where it starts, so a goal
       equal to the offered load fails by chance.
     - medium
     - Throughput is measured on a sustained workload offered above the line
       rate (7 valid cycles in 8, 504 Gb/s) over whole periods of the valid
       pattern. A run at the line rate checks that no word is lost and gives
       the activity for power.
     - Runs ``workload`` and ``line_rate`` (pass, 503.9 Gb/s)
   * - R13
     - The cell limit of 100,000 lets synthesis reach twice the planned size
       before the size check fails.
     - medium
     - No change. The limit is a ceiling against runaway synthesis, because
       synthesis settings alone move the count by half, and the size of about
       50,000 placed instances is held by the sizing rule and the recorded
       instance count.
     - Instance count in the run records (51,768 placed at 12 offsets)
   * - S1
     - Runs of 180 valid cycles, each within the run limit, separated by single
       idle cycles gain about 19 words per run, so the earliest lane at 96
       words of skew overflows during the second run.
     - high
     - The run limit is replaced by a burst limit of floor(8N/9) + 16 valid
       words in every window of N line cycles. It bounds the gain to 16 words
       and allows runs of up to 144 cycles.
     - Run ``line_rate`` with runs separated by single idle cycles within the
       rule, and run ``overflow`` with a run beyond it (pass)
   * - S2
     - A reset released while a cleared Gray pointer is still settling in the
       far synchronizer lets that side resume on a stale pointer, read a false
       occupancy and deliver a misaligned first word.
     - high
     - The requester keeps its request until the acknowledge has returned and
       its own zero pointer has been stable for 3 far cycles, and the
       acknowledger ignores the far pointer until the request falls and for 3
       of its own cycles after.
     - Runs ``resets`` and ``reset_min``, with resets at each cycle of a
       pointer transfer and the first word out checked to be the marker
       (pass)
   * - S3
     - With one handshake per configuration change, a second write (the upper
       pattern half) that arrives during a transfer is lost, and a line reset
       alone returns the line configuration to its reset values with nothing
       to reload it, so the lanes search for the wrong pattern.
     - high
     - Each fast domain has a pending flag, set by every write to one of its
       registers and by a reload request from its reset. The held registers
       are copied only when no transfer is in flight.
     - Run ``ring``, with the pattern written in two writes, a line reset
       alone, locking on the programmed pattern, and writes in consecutive
       ring cycles (passes)

The remaining testbench runs (``errors``, ``swaps``, ``latency`` and ``occ``)
cover the specification beyond these findings and pass as well. The ``occ``
run showed that the clock controllers give no capture when ``scan_en`` rises
and falls with no shift clock between. The interface now requires a shift
cycle before every capture, and the run checks that such a capture gives no
pulse.

2 Open weaknesses
=================

The weaknesses known in the design and its implementation are listed below in
the form of the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - With 170 words of skew and a marker period of 256, the common words of
       two lanes alternate with gaps of 170 and 86 words. The arm rises after
       a 170-word gap at the late lane's common word, the early lane starts
       one marker instance later, and the write pointers differ by 86 words at
       the first read, under the check's 100. The lanes are read misaligned
       with every lock flag set. Any skew of 128 words or more can split a
       cluster in this way.
     - medium
     - None in the block. The case breaks the demapper's skew rule of 96
       words, on which the block relies, and the outcome of every skew range
       is stated in the specification (section 11.1) and the integration
       notes.
     - Runs ``skew_limit``, ``skew_check``, ``skew_overflow``, ``skew_gap``
       and ``skew_split``, one per skew range of the specification, section
       11.1. ``skew_split`` checks the misaligned read at 156 words.
   * - W2
     - The ordering rules of the FIFO clear handshake (each pointer zeroed only
       after the far side is seen ignoring it, the hold of 4 line cycles and
       the settle of 3 host cycles) are argued, not shown by a failing test.
       Five deliberate faults in these rules were not caught by simulation
       with a synchronizer jitter model.
     - high
     - Release 1.0: closed up to a clock ratio of 5 to 1, with a real fault
       beyond it, a double acknowledge after a line reset at six or more line
       edges per host edge, which ``tb/lunette_dsk_clear_tb.sv`` replays.
       Release 1.1: a new handshake (specification, section 3.6) with a
       one-bit-in-flight phase and a reset of either side that resets both
       halves, whose handshake and pointer properties are proved with the
       ratio free, so release 1.1 sets no bound on the ratio.
     - Release 1.0: ``make clear-proof`` and five fault entries of the
       signoff configuration; ``make clear-proof-free-ratio`` and
       ``make clear-case-release-1.0`` fail and stay listed misses.
       Release 1.1: ``make eco1-clear-proof`` (pass, run
       clear-1.1-pointers), ``make eco1-clear-case`` (pass), eight fault
       entries of the ECO configuration and ``make
       eco1-clear-pointer-fault``.
   * - W3
     - The flow's constraints cut the path from ``scan_en`` to ``scan_out``
       inside ``scan_clk``. A change of ``scan_en`` reaches each
       ``scan_out`` through the chain-end gate in the same ``scan_clk``
       cycle, and no mode of the sign-off times that path.
     - low
     - None in the block. Every mode holds ``scan_en`` by case analysis, and
       the tester protocol of the interface document changes it only between
       patterns, a full ``scan_clk`` cycle away from a sampled ``scan_out``.
     - The scan shift simulation checks ``scan_out`` a cycle after each
       change of ``scan_en``. No assertion checks the tester's timing.
   * - W4
     - The Liberty views are written from the routed block but are not
       compared with flat timing of its netlist by a check of the block's
       own. A first attempt timed no path to the east outputs under plain
       port constraints and was dropped.
     - medium
     - Closed. Each view is compared with flat timing of the routed netlist
       and SPEF at its corner, arc by arc at the port registers, within the
       tolerance of the integration notes (section 8.1). The stand-alone SDC
       now gives numeric budgets per corner and is compared with the block's
       own constraints port by port (section 8.2).
     - ``make views-check`` and ``make sdc-check`` in the project's own
       checks, each seen to fail on planted faults (``make views-fault``,
       ``make sdc-fault``).

   * - W5
     - Four flops of the FIFO clear, the two catch flops of the reset
       synchronizer on each clock, assert their reset asynchronously, where
       the requirements make every reset synchronous because the scan flops
       have no reset pin.
     - medium
     - Open, a departure from the requirements, limited to these four flops.
       A reset of one side must reach the other half of the clear while that
       half's clock is stopped, which no synchronous reset does. Every other
       register of the clear resets synchronously, each half takes the
       caught reset through two plain flops on its own clock, and neither
       half leaves the reset before the other has taken it (specification,
       section 3.6). The catch flops take the reset ports in every mode and
       are on the scan chains through scan multiplexers.
     - ``make clear-proof`` with the clock ratio free, ``make
       reset-structure``, which fails on the reset structure of release 2.0
       (``make reset-structure-fault``), and the fault
       ``clear_half_leaves_before_partner``.

3 Release 1.1 plan review
=========================

The plan for release 1.1, the FIFO clear redesigned to hold at any clock
ratio and built as a functional ECO on the release 1.0 layout, was reviewed
by reading it against the requirements, the handshake of release 1.0, its
proof record and the sign-off configuration. The findings are listed below
with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The free-ratio proof proves only the two value properties, so a new
       handshake that returns the line side on a stale read pointer above 2
       to 1 would pass, and its time-out of 900 s is below the 986 s of one
       failed change.
     - high
     - Every property of section 3.6 is proved with both edge caps free, and
       each task has its own time-out from a measured run.
     - ``make eco1-clear-proof``: handshake and short-reset tasks pass by
       PDR (154 s and 140 s), and each of the 31 pointer tasks passes by
       induction within 14 s (run clear-1.1-pointers).
   * - E2
     - The proof, the own check and all five fault entries name the frozen
       RTL, so the ECO would prove the release 1.0 handshake again, and a
       fault rewritten for the new logic would not apply.
     - high
     - The ECO configuration's proofs, own checks and faults read the patched
       copy (``build/eco1/src``), and each fault patch is planted there.
     - The faults check of ``signoff/lunette_dsk_eco1.toml`` (8 of 8 with
       ``--only faults`` after run eco1-full-2, and in runs record-1.1 and
       release-1.1).
   * - E3
     - The rebuilt release 1.0 database cannot be compared byte for byte with
       run release-1, whose DEF is gone and whose checksum was never
       committed.
     - medium
     - The rebuild is compared with the committed record and views, and the
       rebuilt DEF's checksum is recorded.
     - The ECO run record of 2026-12-24 (DEF checksum ffe71040...); runs
       record-1.1 and release-1.1 rebuilt a DEF of the same checksum.
   * - E4
     - A configuration of another name might fail the lock check.
     - not a fault
     - None needed: ``signoff lock`` passes with the ECO configuration
       including the locked limits.
     - ``signoff run signoff/lunette_dsk_eco1.toml --only lock`` (pass).
   * - E5
     - CI would check the ECO's bench without coverage and mutants, and a
       second full function set doubles the largest part of CI.
     - medium
     - The release 1.0 configuration keeps lock, design and bench in CI, and
       the ECO configuration runs the whole function set.
     - ``.ci/run`` on a clean clone of commit 66a2075 with an empty home
       folder: 20 min 30 s.

4 Release 1.2 plan review
=========================

The plan for release 1.2, every register of the FIFO clear on the scan
chains as a functional ECO on the release 1.1 layout, with a scan capture
simulation as its failing check, was reviewed by reading it against the
requirements, the release 1.1 clear, the tester protocol, the ECO and proof
records and the sign-off configuration. The findings are listed below with the
run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The SRAMs keep their words and read register outside every chain, and
       the crossbar register takes the selected lanes' read data at every
       host edge, so a four-state capture leaves up to 1,024 host registers
       unknown on every release and the check could never pass.
     - high
     - The macros are modelled as a pattern generator with no initialization
       sees them, and the registers that are unknown only through their read
       data form a shadow, counted apart. It must be exactly 1,024 on every
       release, and any other unknown fails. The integration notes state it.
     - Runs capture-1.0, capture-1.1 and capture-1.2 (shadow 1,024 in each);
       ``make scan-capture-fault`` (a shadow one short fails).
   * - S2
     - Unknowns set once are cleared by shift and by a reset, so with random
       reset levels the first resets-low pattern makes the clear known and
       release 1.1 would pass.
     - high
     - Every register that no chain loads is set unknown after each load and
       before the capture, resets-high and resets-low patterns are separate
       classes, and release 1.1 must fail with the clear's registers named in
       every resets-high pattern.
     - Runs capture-1.1 (32 of 32 resets-high patterns fail) and
       capture-1.1-no-unknown (pattern 0 alone fails);
       ``make scan-capture-release-1.1``.
   * - S3
     - With the clear's reset pins held inactive in test mode, no pattern can
       detect a stuck-inactive fault on the ports' AND, the gating or the 16
       reset pins.
     - medium
     - In test mode each reset synchronizer passes the ports' combined reset
       to the reset pins, the tester holds both resets high through shift,
       and the capture mode times the ports' paths to those pins.
     - Run capture-1.2: all 32 resets-low patterns leave the clear in its
       reset state.
   * - S4
     - The plan adds a third configuration to CI with no measured CI time
       behind its 20 minutes.
     - medium, in part
     - The release 1.2 proof and clear bench replace those of 1.1, and
       release 1.1 keeps only the lock check. The claim that CI already ran
       over its budget did not hold: the last landings took about 16 minutes.
     - ``.ci/run`` on a clean clone with an empty home folder: commit b718cfd
       before the change, 15 min 54 s; after it, commit d5f665f alone on the
       machine, 17 min 3 s (commit c85a68f, beside two DRC draws of the
       sign-off, 20 min 0 s).

5 Release 2.0 plan review
=========================

The plan for release 2.0, logic power recovered by evaluating the
correlators only for the windows that the lock tracker judges and by clock
gates on registers with load enables, as a new implementation of the release
1.2 function with the release 1.2 testbench locked, was reviewed by reading
it against the requirements, the release 1.2 RTL of the correlator, lock
tracker and front end, the specification, the tester protocol, the
integration notes and the scan capture check. The plan was fixed for all five
findings P1 to P5. P6 was found while the RTL was written, and F1 and F2 are
faults of the specification found at the same time. The findings are listed
below with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - With one evaluate flag on all three stages, a lane in CANDIDATE with
       the common word in cycle t and the lane word in t+1 has stage 3 still
       holding a window from before the gate opened when the ungated valid
       bit marks the common word's verdict in t+3, so every predicted marker
       is judged bad and no lane locks.
     - high
     - The flag travels down the pipeline beside the valid bit, and each
       stage's gate is enabled by the evaluate bit of the stage before
       ("Lunette-DSK specification", section 3.2).
     - The locked bench, every run, on the release 2.0 RTL (sign-off bench
       check, 18 of 18 items) and on its netlists (sign-off gate-level
       simulation).
   * - P2
     - The scan capture check sets the clock gates' latches unknown with
       the registers that no chain loads. With the enable stable and the
       clock low the latch stays unknown until the launch pulse, and every
       gated register loads unknown.
     - medium
     - A gate's latch is transparent while its clock is low, so the check
       gives it its enable's value before the trigger, with that reason in
       the generated register list.
     - ``make scan-capture`` on the routed netlist (418 gates given their
       enable, no unknown outside the shadow); ``make
       scan-capture-gates-fault`` (each latch held unknown until its first
       clock fall after the trigger, 64 of 64 patterns fail, every register
       named is behind a gate).
   * - P3
     - A pattern copy loaded only at configuration loads is unknown after
       reset, so the first windows are judged with unknown matches and
       ``host_lock`` is unknown after reset.
     - medium
     - The copy loads while the line reset is asserted and in the cycle after
       every configuration load (section 3.2).
     - ``make reset-xsim`` on the synthesized netlist (pass); the locked
       bench's configuration load cases.
   * - P4
     - A tree with a gate level that meets 350 ps and 80 ps but clocks the
       line port registers 32 ps later moves the block's capture, and the
       top must balance and time again.
     - medium
     - The port registers are not gated, and the mean late arrival at them
       stays within 10 ps of release 1.2's. The gated correlator stages
       deepened the whole line tree by one stage, so the line port
       registers' leaves hang from a branch off the trunk at the tap nearest
       their release 1.2 arrival.
     - ``make clock-report``: 257.6 ps before the branch (+24.5 ps, a
       miss), 232.3 ps after it for the line inputs and 243.4 ps for the host
       outputs, against 233.1 and 241.6 ps.
   * - P5
     - The kit has no multiplexer cell, so a reset bypass of "one kit
       multiplexer" cannot be written, and the mux that synthesis built in
       release 1.2 has a redundant term that leaves the reset ports a path
       past the synchronizers in ``func``.
     - low
     - An inverter and an AO22 behind the wrapper ``lunette_dsk_reset_mux``,
       kept through synthesis, so that ``test_mode`` at 0 blocks the port leg
       by case analysis. The two crossing entries of scheme "other" for that
       path are removed.
     - The sign-off's crossings check (16 of 16 items) without those entries;
       ``make clear-proof`` (33 tasks with ``test_mode`` at 0).
   * - P6
     - With the flag high only for the common word and the lane word, a lane
       word whose verdict drops the lane to SEARCH leaves three windows in the
       correlator that come out in SEARCH and are judged as search windows
       with stale data. The lane then locks one marker period late. The locked
       bench does not tell the difference.
     - high
     - The flag is registered from the tracker's next state and also covers
       the three cycles after the lane word (section 3.3).
     - Runs ``candidate_drop`` and ``lock_loss`` of the bench
       ``tb/lunette_dsk_power_tb.sv`` (second bench), which pass on releases
       1.2 and 2.0 and fail without the three cycles (lock at word 1044
       instead of 789); ``make evaluate-mutant-proof`` (that copy proved
       different).
   * - F1
     - The parameter table of the specification, section 1.2, gave
       ``SEARCH_OFFSETS`` as 16, where the RTL and every run use 12.
     - low
     - Corrected to 12, with the sizing rule of section 4.4.
     - Reading of the specification against ``rtl/lunette_dsk_pkg.sv``.
   * - F2
     - Section 4.4 still read as the plan before trial synthesis, not as its
       outcome.
     - low
     - Rewritten as the outcome of the sizing runs.
     - Reading of the specification against the sizing runs of the run table.
   * - C1
     - CI aims at 20 minutes. The release moves the function set,
       coverage and mutants from the patched copy of release 1.2 to the main
       design, adds the power bench to the mutant runs, and adds the inferred
       gates to the flow and their hints to the equivalence job.
     - check
     - ``.ci/run`` timed on a clean clone with an empty home folder, before
       and after the change.
     - Before: commit abe1103, 13 min 37 s (its last run on the release 1.2
       machine; on this machine it now stops after 67 s at the lock check,
       which holds the release 1.2 bench). After: commit 0db7c8d (the folded
       sources) 13 min 7 s beside run base-2.0, commit 53aa272 (release
       2.0) 15 min 7 s beside run record-2.0, and commit 4352212 (release
       2.0 with its release records) 16 min 18 s alone on the machine.
