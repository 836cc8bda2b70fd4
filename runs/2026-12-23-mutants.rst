===========================
Mutant runs and better tests
===========================

Runs of the sign-off's mutant check (``--only mutants``, three jobs) on the
RTL at 12 search offsets, before and after the bench was strengthened. The
first run was made at commit 307db33, the last on the bench of the commit
that follows this record's first version.

1 Cause and fix
===============

The first draw caught 20 of 30 mutants over all modules and 13 of 20 in
control logic, against 26 and 14 needed::

   fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Most survivors sat in one lane at one offset index of a group, or in a
counter of one lane, because the runs placed each lane at only a few offset
positions and put bit errors only in the lowest bits. Others sat in the clock
controllers, whose pulses the bench did not count at the ports, and in the
ring's pending logic.

The case generator now places lane p of run r at in-group index (p + r)
modulo 12, so every lane meets every index over the twelve runs. The errors
run places bit errors at random positions on every lane, at the threshold
and one above, drives every lane to a lock loss and back, and checks each
lane's bad marker count exactly. The overflow, ring, swaps and occ runs gained
the checks listed in the commit message. The design was not changed.

2 Results
=========

The table gives the caught counts of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Verdict
   * - First draw
     - 20 of 30
     - 13 of 20
     - fail
   * - Intermediate bench
     - 28 of 30
     - 17 of 20
     - fail
   * - Final bench
     - 29 of 30
     - 18 of 20
     - pass (507 s)

3 Survivors
===========

Three mutants survive the final bench. The reasons below come from reading
the RTL and from debug simulations; none is proved by the check itself.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``lunette_dsk_arm.sv`` line 97, ``stop`` stuck at 0 in the start term
     - It changes the captured lane numbers only while a clear runs. Every
       read start follows a real arm after the clear, which overwrites them
       before the host takes them, so no port shows it.
   * - ``lunette_dsk_deskew.sv`` line 191, restart hold stuck at 0
     - The extra read after a failed skew check meets its own failed verdict
       over the same write-pointer spread, and the word is dropped at the
       output register. The spread could change between cycles only with
       unequal ``line_valid`` bits, which the demapper rules forbid.
   * - ``lunette_dsk_lock.sv`` line 131, ``found`` inverted in the bad count
     - Equivalent in effect: in search the count is cleared in every cycle
       without a find, and no find comes in the first search cycle after a
       drop.

4 Not checked
=============

Other draws (``--seed``) were not run. The bench runs take 5.2 s together in
the simulator, so the gate simulations of sign-off take about three times as
long as before.
