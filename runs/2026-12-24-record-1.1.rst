=====================================================
Record run of both configurations (run record-1.1)
=====================================================

Run record-1.1 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit f983a48 with an empty build folder, on 2026-12-24 (21:46 to 23:58,
131 minutes). ``make`` rebuilt the release 1.0 layout, signed it off, built the
ECO layout from it, signed that off, and ran the own checks of both
configurations. It ended with exit 0. The verdict lines are:

.. code-block:: text

   SIGNOFF PASS lunette_dsk: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS lunette_dsk_eco1: 31 passed; not applicable: antenna, levels, record

In the ECO configuration ``frozen`` applied and passed (6 of 6 items), and
the faults check caught all eight faults of the clear. Every own check of
both configurations passed, among them ``make eco1-clear-proof`` (33 tasks),
``make eco1-views-check``, ``make eco1-sdc-check`` and ``make
eco1-clear-case``. The run wrote ``runs/signoff.csv`` again, and the file
equals the committed one byte for byte, so no figure of either configuration
moved since runs full-4 and eco1-full-2. The rebuilt release 1.0 DEF has the
checksum recorded by the ECO run
(``ffe7104037fed1f65277230b48a9e41761033e40e79a637bc1b404b2ac073946``).

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup slack (ns)
     - 0.030975
     - 0.030975
   * - Hold slack (ns)
     - 0.012892
     - 0.012856
   * - Drop (%)
     - 0.576
     - 0.576
   * - Power (mW)
     - 129.62
     - 129.63
   * - Lines, branches (%)
     - 99.4, 98.2
     - 100.0, 99.3
   * - Mutants, all and control (%)
     - 96.7, 95.0
     - 100.0, 90.0
   * - Cells added, removed, resized, moved
     -
     - 74, 78, 0, 0
   * - Nets rerouted
     -
     - 226

The mutant figures count both benches of each configuration. Commit a8bdda9,
after this run, adds the bench run ``reset_full`` to the ECO's second bench.
No recorded figure depends on it, and its own runs of the bench, mutant,
coverage and gatesim checks passed (``--only`` runs of 2026-12-24, mutant 101
then caught). The release run of both configurations, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout, has not been made.
