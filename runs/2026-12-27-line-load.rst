==================================================
Line reset inside a ring reset: run and fault
==================================================

The events bench's run ``line_load`` holds ``ring_rst_n`` low for 1,200 ring
cycles with a line reset inside it, while every lane was locked at the reset
configuration and the line keeps sending. "Lunette-DSK specification",
section 2.3: after a line reset the lanes do not search until the ring has
delivered the line configuration, so ``host_lock`` and ``host_valid`` must
stay 0 until the ring reset ends. The planted fault
``tests/faults/ring_line_load_without_request.patch`` makes the line port's
configuration load ``config_request_sync | ~config_acknowledge``. The RTL,
constraints and layout are those of release 2.2; no layout was built for
these runs.

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Commit
     - Result
   * - line-load-faults
     - 07add75
     - ``signoff run signoff/lunette_dsk.toml --only faults -j 3`` on the
       working tree of that commit: ``PASS faults 11 of 11 items passed,
       147 s``. The new item reads ``ring_line_load_without_request | pass |
       the command exited with 2 and printed 'errors in test line_load'``.
   * - line-load-coverage-fault
     - 07add75 with the fault
     - A clean clone of the commit with the patch applied, then ``signoff run
       signoff/lunette_dsk.toml --only coverage -j 2``: ``SIGNOFF FAIL``
       (382 s), on run ``line_load`` alone; the other 28 runs of the own
       bench and the three extra benches ended in ``BENCH PASS``.
   * - line-load-ci
     - 07add75
     - ``.ci/run`` on a clean clone with an empty home folder, beside the two
       runs above: exit 0 in 680 s. The function checks: bench 18 of 18,
       coverage lines 100.0% and branches 99.3%, mutants 30 of 30 and 17 of
       20 (the extra benches count there).

2 Excerpts
==========

Run ``line_load`` on the design, from the coverage check of line-load-ci::

    NOTE  2251.000 ns: start 1 at the common word of stream index 3072
    NOTE  2802.528 ns: line reset inside the ring reset, released at stream index 3613 of lane 3
    NOTE  7573.000 ns: host_lock and host_valid 0 until the end of the ring reset, at stream index 8314 of lane 3
    NOTE  9533.568 ns: every lane locked by stream index 10245 of lane 3, 1931 words after the ring reset, limit 2166
    NOTE  9801.000 ns: start 2 at the common word of stream index 10496
    BENCH PASS

The same run on the fault, from line-load-coverage-fault::

    NOTE  2251.000 ns: start 1 at the common word of stream index 3072
    NOTE  2802.528 ns: line reset inside the ring reset, released at stream index 3613 of lane 3
    ERROR 3550.000 ns: host_lock 40 at stream index 4357 of lane 0, after a line reset inside the ring reset
    ERROR 5122.000 ns: host_valid 1 at stream index 5907 of lane 0, after a line reset inside the ring reset
    NOTE  5124.000 ns: start 2 at the common word of stream index 5888
    BENCH FAIL: 2 errors in test line_load

Lane 0 runs 8 words ahead of lane 3, so the line reset was released at
stream index 3621 of lane 0: ``host_lock`` of lane 6 rose 736 words and
``host_valid`` 2,286 words after it, while the ring reset lasted until
stream index 8314 of lane 3.

3 What the run does not show
============================

The fault has three effects besides the load after a line reset. It loads a
configuration written while the block runs about six line cycles earlier
than the handshake does; the documents bound a write's arrival in the line
domain without fixing its cycle, so no port can be checked for it. It
samples the ring's held registers in the ring cycle in which they change, a
hazard of the clock-domain crossing that zero-delay RTL simulation cannot
show; the sign-off's crossing check was not run on the fault. It reloads the
lanes' copies of the configuration in every cycle, which changes power and
no output.
