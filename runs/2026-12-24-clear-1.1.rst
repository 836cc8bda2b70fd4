===========================================
FIFO clear at any clock ratio (release 1.1)
===========================================

Release 1.0 bounds the clock ratio at 5 to 1 because its clear handshake
fails the proof with the ratio free (runs clear-proof-4 and -5, and the two
changes recorded in the proof record of 2026-12-23). These runs find the
failure in simulation, try three further handshakes, and prove the fourth,
which release 1.1 carries as a functional ECO (``eco/eco1.patch``). Its
pointer properties were first left undecided by PDR and were then proved by
induction with lemmas (run clear-1.1-pointers, section 5).

1 The failing case
==================

``make clear-proof-free-ratio`` on the release 1.0 RTL failed
``host_write_value_fresh`` at step 125 after 52 s. In its trace the line
clock stalls through a 16-cycle host reset, the host reset is applied again
three host cycles after its release, and the line side drops its request for
one line cycle, so the host acknowledges twice. The line side takes the
second acknowledge for its next clear and zeroes its write pointer while the
host, which saw the request fall, reads with the old one.

The bench ``tb/lunette_dsk_clear_tb.sv`` (part of the ECO patch) holds one
clear and one FIFO and replays that order of clock edges and resets. A
zero-delay simulation cannot show a late crossing bit, so after step 100 of
the trace the replay reorders the edges so that every bit arrives in time,
which leaves the same two acknowledges. Run clear-case-1
(``make clear-case-release-1.0``, the bench against the frozen RTL) fails:

.. code-block:: text

   BENCH FAIL at 32.250 ns: host_pointer_clear is asserted while clear_busy is low
   BENCH FAIL at 37.250 ns: read loaded with no word written since the last clear (1 written, 1 cleared)

Icarus and Verilator print the same failures at the same times. The bench's
``ratio_sweep`` run (fixed ratios 1:8, 8:1 and 1:1 with random reset timing)
passes on release 1.0, because the failure needs the ratio to change during
the sequence. It is a sanity run, not a detector. Each check of the bench was
seen to fail on a bad copy of the RTL (a pointer clear held on, a write mask
bit tied low, a busy stuck high, ``full`` stuck high, a short watchdog).

2 Handshakes tried
==================

Each handshake below was proved with the free-ratio harness of release 1.0,
extended by a late-arrival model for each new crossing bit (SymbiYosys, PDR,
one or two threads). The first three failed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Handshake
     - Result
     - Counterexample
   * - Two-bit Gray phase led by the line side and copied by the host, each
       half reset by its own reset
     - FAIL at step 127, 1 min
     - A line reset withdraws a request that the host has not yet seen. The
       host acknowledges the stale request, the line side takes two steps in
       one host cycle, and the host copies a phase that never existed.
   * - As above, with an abort and echo exchange after each reset before the
       phases move
     - FAIL at step 252, then 195 and 218 after two corrections
     - With one clock stopped for many cycles, an echo of an earlier abort
       is still in the synchronizer and ends the exchange early, so the
       phases move while the far side still copies a phase from before the
       reset.
   * - Fourth: the same phases, with either reset resetting both halves at
       once through a reset synchronizer in each domain
     - PASS
     - None. The handshake properties pass in 109 s and again with resets of
       one cycle.

The common cause of the failures is the one the 2026-12-23 record names: a
reset of one side aborts a handshake in flight, and with the ratio free any
level that crosses back can be older than the reset. The fourth handshake
removes the case. Both halves and both phase synchronizers restart from
IDLE at once, so no step of an earlier clear is in flight after a reset, and
the clear that follows runs from the reset values.

The first run of the fourth handshake failed ``host_resumes_at_zero`` at step
155: after the host resumes, the line side wrote more than 31 words before
the next host edge. The bound of 31 words held only for a bounded ratio, so
the property now bounds the write pointer by the depth and requires the
host's synchronized copies to be zero, and ``line_resumes_at_zero`` also
requires the host's copies of the write pointer to be zero.

3 Faults
========

Eight deliberate faults of the fourth handshake are planted in the patched
copy and caught by the handshake tasks (``make eco1-clear-handshake``), each
as a fault entry of the ECO configuration. The whole sign-off run eco1-full-1
planted them, and the tasks failed with the properties below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failed properties
   * - ``clear_write_zeroed_on_request``
     - ``pointers_cleared``, ``line_resumes_at_zero``
   * - ``clear_read_zeroed_before_request``
     - ``line_read_pointer_fresh``, ``read_zeroed_while_line_busy``
   * - ``clear_phase_unsynchronized``
     - ``line_read_pointer_fresh``, ``line_resumes_at_zero``
   * - ``clear_read_zeroed_on_release``
     - ``line_read_pointer_fresh``, ``read_zeroed_while_line_busy``
   * - ``clear_resume_before_host_copy``
     - ``line_read_pointer_fresh``, ``pointers_cleared``,
       ``read_zeroed_while_line_busy``
   * - ``clear_step_without_host_copy``
     - ``read_zeroed_while_line_busy``
   * - ``clear_cleared_before_zero``
     - ``host_write_pointer_fresh``, ``host_resumes_at_zero``,
       ``pointers_cleared``, ``write_zeroed_while_host_busy``
   * - ``clear_line_half_own_reset``
     - ``pointers_cleared``, ``line_resumes_at_zero``

The entry of ``clear_step_without_host_copy`` first named
``line_read_pointer_fresh``, which an earlier harness without the two
zeroing properties reported, so run eco1-full-1 counted it as not caught
(7 of 8). It now names ``read_zeroed_while_line_busy``. A ninth copy, in
which the line side leaves IDLE while the host copy shows RELEASE, passed the
handshake task of that earlier harness. That wait is therefore kept in the
specification with what it guards, and is not a fault entry.

4 Bench
=======

The top-level bench's seventeen runs (the twelve of the design description
and the five skew runs) were built with Verilator on the patched RTL, with
small local models of the three kit cells that the RTL instantiates, and each
ended in ``BENCH PASS``, with a throughput of 503.9 Gb/s and a latency of 11
host cycles as in release 1.0. This is not the sign-off's bench check, which
runs in the ECO configuration.

5 Pointer properties with the ratio free
========================================

PDR did not decide the pointer task: it ran out of time at 3600 s and at
7200 s (also with the lemmas left out), and again when the task was split
into the write side, the read side and the properties alone (no frame
converged after 1270 s). The lemmas of release 1.0 bounded each synchronizer
stage's lag behind its pointer by 129 words, which holds with a bounded ratio
but is not inductive with the ratio free. One-step induction gave a
counterexample to it at once: two stages 129 words behind, one clock edge of
each side, and a lag of 130.

The harness now states the invariant that the pointer logic keeps (section
3.6 of the specification lists the lemmas). Each pointer with its
synchronized copies is a chain that spans at most the depth, in which a copy
in flight counts with the code before the pointer's latest step, and a copy
joins the chain only after enough far edges since the last clear of its
pointer. The two chains and the two pointers form one chain while either side
runs. Which copies have settled follows from the ring of the clear's phase
registers, and a pointer is zero with its settled copies from its clear until
its first step. The failed attempts on the way were read from their
counterexamples:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Lemma set
     - Induction counterexample
   * - Chain with the arrived code as it is
     - the free late bit shows the new code in one step and the old in the
       next, so the chain grew by one word with no edge
   * - Chains and ring chain, no fresh pointers
     - the host resumes with the read stages 128 words behind a zero read
       pointer
   * - Ring of phases without the reset synchronizers' order
     - a reset synchronizer whose second stage is set and first is not
   * - Ring without the clearing cycle
     - the line side leaves REQUEST on its clearing cycle while the host copy
       still shows IDLE
   * - Ring chain as one property
     - proved, but its induction took 188 s and 852 s in two runs, against
       7 to 14 s for its three parts

Proving all properties in one induction did not end within 20 minutes. Each
property is therefore a task of its own. The other pointer properties are
assumed in the first step only (``chformal -delay 1``), so the tasks
together prove that all hold at once. This was seen to matter: with two
copies of one property that is not inductive, the task of the first failed
its induction. The handshake properties are assumed in both steps, since the
handshake tasks prove them.

The run clear-1.1-pointers is ``make eco1-clear-proof FORMAL_THREADS=6`` on
the patched copy, on 2026-12-24:

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Task
     - Engine
     - Result
     - Time
   * - ``handshake``
     - PDR
     - PASS
     - 154 s
   * - ``short_reset``
     - PDR
     - PASS
     - 140 s
   * - 31 ``pointer_*`` tasks
     - induction, one step
     - PASS
     - 3 to 14 s each
   * - Whole proof
     -
     - PASS
     - 2 min 52 s

Each pointer task has a time-out of 300 s and the handshake tasks 900 s.
``make eco1-clear-pointer-fault`` writes a copy whose writes ignore the full
flag and runs ``pointer_no_overflow`` on it, which fails
(``failed assertion lunette_dsk_clear_harness.no_overflow``). The value
properties (``host_write_value_fresh``, ``line_read_value_fresh``) were left
out of every earlier task and are now pointer tasks. With the pointer
properties proved, release 1.1 drops the bound of 5 to 1.

6 Mutants of the new clear
==========================

The sign-off's mutant check of the ECO configuration (``--only mutants`` on
2026-12-24, default draw) leaves two survivors of the control group, 101 and
102. Mutant 102 (``found`` inverted in the lane 0 bad count) is the one that
``make lock-mutant-proof`` proves equivalent at the lock tracker's ports.
Mutant 101 removes the reset of ``line_pending_q`` in the clear:

.. code-block:: text

   101,control,survived,,...lunette_dsk_fifo_clear.sv:136: u_fifo_clear.line_pending_q is never reset

No run of the bench as it stood failed on it. The handshake task of the
clear's proof, run by hand on a copy with the same change (``line_pending_q``
moved to a register without reset), fails at step 54 on
``pointers_cleared``, ``line_read_pointer_fresh`` and
``line_resumes_at_zero``.

Any reset of the clear holds the line phase at IDLE, and with pending high
the next state logic clears pending at the next edge, so the mutant leaves
every reset with pending low, whatever its start. The clear then starts only
when the host's request (reset to 1) has crossed, and ``clear_busy`` is low
for two line cycles after the release, in which the arm can rise and a lane
can write. The only lasting effect at the ports is the overflow flag of a
lane whose FIFO is full. The run ``reset_full`` of the ECO's second bench
fills the earliest lane's FIFO with ``host_clk`` stopped, clears the flags by
a snapshot, applies a host reset of 16 cycles while ``host_clk`` is stopped,
and places the release so that the next common word raises its marker flag
in that window. The snapshot after the reset must show no overflow. The
run is within the clocking of release 1.1 only. The mutant check of the ECO
configuration (``--only design,bench,mutants`` on 2026-12-24) then reports:

.. code-block:: text

   101,control,caught,lunette_dsk_tb.test=reset_full,...lunette_dsk_fifo_clear.sv:136: u_fifo_clear.line_pending_q is never reset

Mutant 102 is the only survivor left. The run depends on one line cycle: it
fails on its own if the release misses the planned time by more than 10 ps.
A write in the same window into a FIFO that is not full is erased by the
clear and shows at no port, so no run checks it.
