===========================================
FIFO clear at any clock ratio (release 1.1)
===========================================

Release 1.0 bounds the clock ratio at 5 to 1 because its clear handshake
fails the proof with the ratio free (runs clear-proof-4 and -5, and the two
changes recorded in the proof record of 2026-12-23). These runs find the
failure in simulation, try three further handshakes, and prove the fourth,
which release 1.1 carries as a functional ECO (``eco/eco1.patch``).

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
