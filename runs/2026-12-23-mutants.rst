============================
Mutant runs and better tests
============================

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

The survivor in the deskew controller rested on the rule of equal
``line_valid`` bits. "Lunette-DSK interface", section 2.3, now states the
outcome of breaking that rule, and the run ``skew_check`` breaks it: at twelve points around a read
start at 101 words of skew, every lane but the latest misses one valid cycle,
so the skew falls to 100 words before, during or after the check. A failing
start must still deliver no word, and the next start must read aligned words.
The design's bench already holds the twelve runs that the sign-off allows, so
the skew runs were added as a second bench in a copy of the sign-off
configuration, and the mutant check was run again with it (two jobs). The
draw did not move.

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
   * - Final bench and the skew runs
     - 29 of 30
     - 19 of 20
     - pass (759 s, two jobs)

3 Survivors
===========

Three mutants survived the final bench, and two survive the skew runs as
well. The reasons below come from reading the RTL and from debug simulations,
and none is proved by the check itself. The check reports::

   survivor 11 (all): rtl/lunette_dsk_arm.sv:97: u_arm.stop stuck at 0 in '~stop', in the logic of u_arm.start
   survivor 102 (control): rtl/lunette_dsk_lock.sv:131: u_lane[0].u_lock.found inverted as the condition of 'if (found) begin', in the logic of u_lane[0].u_lock.bad_count_q
   90,control,caught,lunette_dsk_tb.test=skew_check,"rtl/lunette_dsk_deskew.sv:191: 'restart_hold_q | skew_failed' stuck at 0, in the logic of u_deskew.restart_hold_q"

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``lunette_dsk_arm.sv`` line 97, ``stop`` stuck at 0 in the start term
     - It changes the captured lane numbers only while a clear runs. Every
       read start follows a real arm after the clear, which overwrites them
       before the host takes them, so no port shows it.
   * - ``lunette_dsk_deskew.sv`` line 191, restart hold stuck at 0
     - Caught by ``skew_check``. The extra read after a failed skew check
       meets a second verdict on write pointers taken four host cycles
       later. Unequal ``line_valid`` bits change the spread in between, the
       second verdict passes, and the fourth word of the failed start is
       delivered as a lone word that is not a marker.
   * - ``lunette_dsk_lock.sv`` line 131, ``found`` inverted in the bad count
     - Equivalent in effect: in search the count is cleared in every cycle
       without a find, and no find comes in the first search cycle after a
       drop.

The third reason is proved. ``make lock-mutant-proof`` (part of ``make ci``)
writes a copy of the lock tracker with ``found`` inverted in the logic of
``bad_count_q`` alone (``formal/lock_mutant.py``), joins it to the tracker
with the same inputs, a reset in the first cycle and every register starting
equal in both, and proves by induction (SymbiYosys, Yices, depth 4) that all
outputs agree in every later cycle. The induction also proves that the copies
differ only in the bad marker count, only in the search state, and never
while a match waits for its verdict there. The same target proves a second
copy, with the inversion in the logic of the lane number instead, different
(outputs apart at step 3), and it fails when that copy is put in the place of
the equivalent one. The first form of the proof, by PDR without the
invariants, passed once in 810 s and once timed out after 2,400 s, and was
replaced. The proof covers the tracker at its ports, so it holds for every
lane. The first reason, for ``u_arm.stop``, rests on the deskew controller's
order of arm and read start and is not proved.

4 Not checked
=============

Other draws (``--seed``) were not run. The bench runs take 5.2 s together in
the simulator, so the gate simulations of sign-off take about three times as
long as before. The five skew runs add about 1.5 s. A second bench counts for
the mutant and coverage checks but not at a release, where the design's bench
alone gives 29 of 30 and 18 of 20 (96.7% and 90%, both above the bars). The
bench check itself runs only the design's twelve runs, so the skew runs are
not in it. Coverage with the skew runs was not run.
