==============================
Surviving mutant 11 of the arm
==============================

Mutant 11 of the sign-off's draw (``signoff run signoff/lunette_dsk.toml
--only mutants`` on the release 1.0 RTL, row 11 of ``mutants.csv``) sticks
``stop`` at 0 in the start term of the arm:

.. code-block:: text

   11,all,survived,,"rtl/lunette_dsk_arm.sv:97: u_arm.stop stuck at 0 in '~stop', in the logic of u_arm.start"

Only ``start`` changes. While the arm is down and ``stop`` is high (a clear
is running, or a lane has lost its lock) at a marker cluster, the mutant
reloads the lane numbers (``number_q``), which the original keeps.

1 Proofs
========

``make arm-mutant-proof`` (``formal/arm_mutant.*``) compares every output of
the arm with a changed copy, from an equal start of every register, in every
cycle, and also proves a near copy different (``stop`` stuck at 0 in the
condition that drops the arm). It fails on mutant 11, so the mutant is not
equivalent at the arm's ports:

.. code-block:: text

   step 131: clear_busy = 1, lane 1 raises a marker flag, marker_lane = 0x000001
   step 132: the original keeps lane_number = 0x000000, the mutant has loaded 0x000001

``make arm-mutant-confined`` then proves that the difference stays inside
the arm for a bounded time. With two facts of the lock tracker assumed at
the arm's inputs, and proved on the tracker itself by the task
``lock_facts`` (a locked lane keeps its number, and loses its lock only with
its lock loss pulse, a reset aside), the write enables and the restart pulse
of the mutant equal the original's in every cycle, and the lane numbers
differ only after the writes have been off for at least 130 cycles. The
bound is exact: with 131 a search of 275 steps finds a difference at step
263. The near copy fails this proof as well. Each target takes about 40 s.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Command
     - Result
     - Note
   * - ``make arm-mutant-proof``
     - FAIL, 44 s
     - mutant 11 differs at step 133
   * - ``make arm-mutant-proof ARM_MUTANT_EQUIVALENT=arm_stop``
     - FAIL, 44 s
     - the check fails on the near copy too
   * - ``make arm-mutant-confined``
     - PASS, 40 s
     -
   * - ``make arm-mutant-confined ARM_MUTANT_EQUIVALENT=arm_stop``
     - FAIL, 47 s
     - seen to fail on a copy that differs

2 What is argued
================

The host takes the lane numbers only when a read starts. A read starts only
after the writes have resumed after a clear, by which time both copies have
loaded the same numbers, unless the host has not seen the clear within 130
line cycles. Under the 5 to 1 ratio of release 1.0 the host sees a clear
within about 3 host cycles, at most about 22 line cycles. This step and the
reset wiring between the lanes and the arm are read from the RTL, not
proved.

None of the seventeen bench runs makes the mutant load different numbers, so
no run of the current bench can kill it. A test that holds ``host_clk``
stopped for more than 130 line cycles during a clear would exercise it. That
is outside the clocking of release 1.0, and no such test has been written.
Mutant 11 therefore stays a survivor, now proved confined to the arm for 130
cycles and argued beyond that.

3 Killed in release 1.1
=======================

Release 1.1 proves its clear with the clock ratio free, so ``host_clk`` may
stop during a clear. The ECO's second bench has a run for it,
``clear_stall`` (in ``eco/eco1.patch``), which uses the ports alone. After a
host reset of the minimum 16 cycles, ``host_clk`` stops, the next cluster
arms, and three host cycles with the line idle let the host see every lane's
first words. The clock then stops again while an overflow starts a clear
that the host does not see and lanes 0 and 1 exchange their numbers and
relock with the arm down. On resume the host must still deliver the three
words from before the clear with the numbers of their own arm, and the next
arm must deliver with the new numbers.

With the default seed, ``line_clk`` at 0.8889 ns and ``host_clk`` at 1.0 ns,
the first stop lasts 172.21 ns (194 line cycles, no clear in progress) and
the second 792.68 ns (892 line cycles, 858 of them after the overflow). The
unmutated RTL passes the run, and the mutant fails it on the bench's own
check of the run start (``lanes do not carry one marker instance``). The
sign-off's mutant check of the ECO configuration (``signoff run
signoff/lunette_dsk_eco1.toml --only mutants`` on 2026-12-24) reports:

.. code-block:: text

   11,all,caught,lunette_dsk_tb.test=clear_stall,"...lunette_dsk_arm.sv:97: u_arm.stop stuck at 0 in '~stop', in the logic of u_arm.start"

The run is outside the clocking of release 1.0, so mutant 11 stays a
survivor of the release 1.0 bench, as section 2 states. Within release 1.0's
rules no run was found that exposes it: a host reset held for 1300 and for
3500 host cycles during an exchange of lane numbers makes the arm's copies
differ, but both copies load the same numbers before any read starts.
