================================
Timing view check of release 1.1
================================

``make eco1-views-check`` failed on the release 1.1 views at both corners,
with two arcs of the reset inputs that the flat run did not report. The
views were right and the flat run of the check was not.

1 Cause
=======

The flat run times each input with one ``find_timing_paths`` search for
each data edge, which returns the worst path of each path group. OpenSTA
groups setup and hold paths by capture clock, but it places the recovery and
removal checks of every clock in a single group (``asynchronous``). With the
new clear, ``host_rst_n`` and ``line_rst_n`` each reach the reset
synchronizers of both clocks, so the search kept only the clock with the
least slack for each check. The view writer keeps every clock, so the view
had arcs with no flat figure:

.. code-block:: text

   FAIL arc host_rst_n line_clk hold_rise that flat timing does not have
   FAIL arc line_rst_n host_clk setup_rise that flat timing does not have

A search from ``host_rst_n`` at FF with the default path counts returned the
removal of ``host_clk`` alone, while a search limited to ``line_clk`` also
found its removal check:

.. code-block:: text

   removal  min  host_clk  u_fifo_clear.u_host_reset_sync.stage2_q$_DFF_PN0_/RESETN  slack -107.51
   removal  min  line_clk  u_fifo_clear.u_line_reset_sync.stage1_q$_DFF_PN0_/RESETN  slack -101.50
   Path Group: asynchronous

The same grouping hid the removal of ``line_rst_n`` against ``line_clk``
behind the larger figure of its data hold at FF (89.91 ps against 90.29 ps).
The constraints play no part. The flat and model SDC files differ only in the
port budgets and drivers, which the check removes on purpose.

2 Fix
=====

``flow/check_views.tcl`` searches an input again with ``-to`` each clock
when the first search returns a recovery or removal check, and keeps the
largest figure of each clock and arc as before. Inputs without such a check,
which are every input of release 1.0, are searched as before. The figures
are taken from each search before the next one starts, because OpenSTA frees
the path ends of the previous search.

``make eco1-views-fault`` adds one faulty view, the FF view without the hold
arc of ``host_rst_n`` against ``line_clk``. The fixed check fails on it with
``FAIL missing arc host_rst_n line_clk hold_rise``. The check before the fix
compared that view against its own flat report without any failure for
``host_rst_n``.

3 Results
=========

The results before and after the fix are listed below, with the number of
arcs compared at SS and at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - ``make eco1-views-check``
     - FAIL, 4586 and 4586 arcs
     - PASS, 4588 and 4588 arcs
   * - ``make views-check`` (release 1.0)
     - PASS, 4584 and 4584 arcs
     - PASS, 4584 and 4584 arcs
   * - ``make eco1-views-fault``
     - not run
     - PASS, five faults
   * - ``make views-fault`` (release 1.0)
     - not run
     - PASS, four faults

The new flat figures of the reset arcs are given below with the view's
figures. The view is at most 0.34 ps optimistic on them.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18

   * - Arc
     - Corner
     - View (ps)
     - Flat (ps)
   * - ``host_rst_n`` ``line_clk`` hold, rising
     - SS
     - 103.15
     - 103.47
   * - ``host_rst_n`` ``line_clk`` hold, rising
     - FF
     - 93.44
     - 93.50
   * - ``line_rst_n`` ``host_clk`` setup, rising
     - SS
     - -27.70
     - -27.55
   * - ``line_rst_n`` ``host_clk`` setup, rising
     - FF
     - -48.79
     - -48.70

The fix changes no view. The views that these runs wrote equal the committed
ones in ``views/`` and ``views/1.1`` but for their title lines. The whole
sign-off was not run again.
