==================================
Proof of the FIFO clear handshake
==================================

Runs clear-proof-1 to clear-proof-4 ran ``formal/clear_proof.sby`` on the RTL
of commit 4450d0c (``rtl/lunette_dsk_fifo_clear.sv`` and
``rtl/lunette_dsk_fifo.sv``) with SymbiYosys, two threads each. The handshake
properties are proved by PDR, the pointer properties by k-induction with the
handshake properties assumed. The clock model caps the rising edges of either
clock between two rising edges of the other.

1 Results
=========

The runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Cap
     - Handshake
     - Pointers
     - Verdict
   * - clear-proof-1 (``make clear-proof``)
     - 2
     - PASS, 292 s
     - PASS, 32 s
     - pass
   * - clear-proof-2
     - 3
     - PASS, 480 s
     - PASS, 37 s
     - pass
   * - clear-proof-3
     - 5
     - PASS, 665 s
     - PASS, 31 s
     - pass
   * - clear-proof-5
     - 6
     - FAIL at step 134
     - not run
     - fail
   * - clear-proof-4 (``make clear-proof-free-ratio``)
     - free
     - FAIL at step 128, 113 s
     - not run
     - fail

Run clear-proof-5 fails ``host_write_pointer_fresh`` and
``host_resumes_at_zero`` at step 134 with the same sequence as below. The free
run reports::

    failed assertion lunette_dsk_clear_harness.host_write_value_fresh at lunette_dsk_clear_harness.sv:338.9-338.61 step 128

2 Counterexample
================

``line_clk`` takes six or more rising edges in one ``host_clk`` cycle. The
line side ends a clear and drops its request, and a line reset raises it
again before the host has seen it fall. The host sees the short low through
its synchronizer, leaves the acknowledge and acknowledges again. The line side
takes the first acknowledge, which still stood from the old request, as the
answer to the new one, completes the clear, resumes, writes one word, and on
its next clear takes the host's second acknowledge as the answer too. It
zeroes its write pointers while the host, which saw the request fall, has
resumed reading. The hold of four line cycles assumed that a stale
acknowledge lasts at most three line cycles, which holds only for a bounded
ratio.

3 Changes tried
===============

Two changes of ``rtl/lunette_dsk_fifo_clear.sv`` were proved against the same
harness. Neither is committed.

.. list-table::
   :header-rows: 1

   * - Change
     - Free-ratio proof
   * - A reset of one side alone asks for a clear through the running
       handshake, and the line side starts over only while the host is in
       reset too
     - FAIL at step 174: a host reset drops the acknowledge while the line
       side holds, and the host then acknowledges the same request again
   * - As above on both sides, the host acknowledge no longer raised by a
       host cause, and the release always waits for the acknowledge to fall
     - FAIL at step 122 after 986 s: with both resets asserted, the host
       starts over after the line side has already resumed, because it sees
       the line reset late, and drops an acknowledge that the line side had
       taken

The second change passed the bench (18 of 18 runs) and the pointer proof
(28 s). A reset of either side alone cannot both start its handshake over and
keep the four-phase order without a further signal between the sides, so the
committed RTL stands, and the specification (section 3.6) and integration
notes (section 4) bound the clock ratio to 5 to 1.

4 Faults
========

The five patches under ``tests/faults/`` each break one ordering rule and are
listed as faults of the signoff configuration, with ``make clear-proof`` as
their command. ``signoff run --only faults`` planted each of them in a copy
and saw the proof fail with the named property (5 of 5, 688 s on three
jobs). The write pointer fault fails ``host_write_pointer_fresh``, the other
four fail ``line_read_pointer_fresh``.

A hold shortened from 4 to 1 line cycle and a settle shortened from 3 to 1
host cycle were each proved as well (243 s and 279 s for the handshake), and
both pass. Neither is therefore a fault entry, and both stand as misses of
the proof.

Runs clear-proof-6 to clear-proof-9 took the cuts further, on copies of the
RTL and harness of commit bc497ed in a scratch folder, with the handshake task
alone (``sby -j 2``). Each passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold (line cycles)
     - Settle (host cycles)
     - Cap
     - Handshake
   * - clear-proof-6
     - 1
     - 3
     - 5
     - PASS, 342 s
   * - clear-proof-7
     - 4
     - 1
     - 5
     - PASS, 243 s
   * - clear-proof-8
     - 1
     - 1
     - 2
     - PASS, 121 s
   * - clear-proof-9
     - 1
     - 1
     - 5
     - PASS, 182 s

Up to a ratio of 5 to 1 the proof therefore needs neither margin, alone or
together: the properties that it states hold on the handshake's order and
the synchronizers alone. Whether the hold and settle guard anything that the
properties do not state was not examined, and a fault in either stays
uncaught. The pointer task was not run on these copies.
