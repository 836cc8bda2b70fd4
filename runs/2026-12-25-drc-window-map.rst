===================================
DRC windows beside the draws
===================================

The sign-off's DRC on this kit checks 44 of the die's 216 windows (18 x 12,
each 9.876 x 9.338 um) in a draw. ``flow/drc_window_map.py`` sets each window's
signal wire length in a routed DEF beside the draws that took it. It clips
the routed segments of the NETS section to the windows, so the power grid of
SPECIALNETS is not counted, and it counts cells at their origin without fill,
decap and tap cells. Its totals, 395,175 um of signal wire for release 1.0 and
395,649 um for release 1.1, agree with the wire length of the record check.
The sign-off does not say why a draw takes a window, and the map gives no
reason either.

1 Draws read
============

The map read 39 run folders over the routed DEFs of run release-1.1, in 30
distinct sets of windows, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Draw
     - Run
   * - 1.0 default
     - Runs rerun-1 and release-1.1, configuration of release 1.0 (the same
       44 windows)
   * - 1.0 seeds 1 to 24
     - Further draws of the rerun-1 record, DEF checksum ffe71040...
   * - 1.1 default
     - Run release-1.1, ECO configuration
   * - 1.1 seeds 1, 4, 9, 13, 17, 23, 25 to 28
     - Further draws of the ECO record, DEF checksum 3b7cb004...
   * - 1.1 seeds 6 and 7
     - Further draws of the ECO record on the DEF of run eco1-1, checksum
       d7af8172...

Seed 23 took window 15,6 on the layout of release 1.0 and 17,5 on that of
release 1.1, and the same other 43 windows, so a seed does not always take
the same windows on two layouts. Seed 28 on release 1.1 passed and took no
window outside the others.

2 Windows in no draw
====================

Together the draws took 198 windows. The 18 that no draw took hold a median
of 423 um of signal wire, against 2,032 um for the drawn windows, and all 18
lie in the lowest 22% of the drawn windows by signal wire. Fourteen of them
are partly covered by an SRAM, as are 34 of the drawn windows. The table
gives each window's signal wire in the layout of release 1.0 and its rank,
the share of the 198 drawn windows with less wire. Release 1.1 differs only
in windows 10,0, 10,1, 11,0, 13,0 and 13,1, each by less than 20 um.

.. code-block:: text

   window   wire (um)   rank (%)   cells   SRAM cover (%)
   0,2          718.0       10.1     110         0.0
   10,0         440.3        2.5      34         0.0
   10,1        1250.5       20.7     174         0.0
   10,6         406.2        2.0      26         0.0
   11,0         732.8       10.1      95        58.7
   11,11        289.1        1.0      45        57.3
   12,10        934.4       14.1      48        39.8
   12,11        273.1        1.0      45        34.4
   13,0         618.1        6.6      19        55.8
   13,1         392.4        2.0      11        63.1
   13,8        1172.1       19.2     100        46.3
   13,11        170.8        1.0       1        54.6
   14,10        729.8       10.1      65        76.2
   15,0         608.1        5.6      82        35.2
   15,11        138.2        0.5      43        34.4
   16,0         194.5        1.0      12        47.1
   16,1         277.3        1.0      55        53.3
   16,11         57.2        0.0       0        46.1

Signal wire per window in the layout of release 1.0 is summarized below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - Windows
     - min (um)
     - p25
     - median
     - p75
     - max
   * - Drawn (198)
     - 110.1
     - 1337.4
     - 2031.5
     - 2585.1
     - 3738.0
   * - In no draw (18)
     - 57.2
     - 274.1
     - 423.3
     - 726.9
     - 1250.5

3 ECO windows
=============

Set beside ``flow/eco1_windows.py`` on the same DEFs (74 changed cells, 155
rerouted nets, 44 windows), the map shows that five windows of the release
1.1 ECO are among the 18: 10,1 and 13,0 hold the added buffers
``eco1_load_slew15485`` and ``eco1_load_slew15482``, and 10,0, 11,0 and 13,1
hold rerouted wires. The ECO record and the release 1.1 record had said that
every ECO window was checked. Both were corrected: 39 of the 44 were.

4 Checks of the script and not run
==================================

The script stopped with an error on a DEF without a NETS section, on a DEF
whose routing lines were removed, on an empty draw folder, and on a clip moved
200 um off the die. A run over the 39 folders takes about 70 s on one thread.
It measures wire along the centre line and leaves out vias, wire-end
extensions and patches. No DRC of the 18 windows was run.

To regenerate the table of release 1.0 (release 1.1 likewise with its DEF)::

   python3 flow/drc_window_map.py --def RELEASE_1.0_FINAL.def \
       --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef \
       --draw 1.0:default=RUN_FOLDER --draw 1.0:s1=SEED_1_FOLDER ...
