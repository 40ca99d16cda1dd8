Hold cell census of signoff-3
=============================

Signoff-3 is the clean build of commit f6a71bc, the flow that orders the scan chains again on the built tree, gives
scan inputs delay cells of their own and sizes every hold cell to its need. The census read the routed slice
(``6_final`` with its extraction, FF, scan shift mode for the SI endpoints and func for the others) with ``make
hold-census CENSUS_STAGE=6_final CENSUS_LEVELS=anomaly_slice``, ``BUILD`` set to the build folder and the script of
commit e44221a, whose check of shared cells works (the one of f6a71bc named the class wrongly). It ended
``hold_census: PASS, every level within 2500 hold cells and none shared by scan and functional logic``. Release 1.0's
tables are in *Hold cell census of release 1.0*.

Hold cells by endpoint
----------------------

The slice holds 2,280 hold cells (1,186 ``HB1xp67``, 309 ``HB2xp67``, 288 ``HB3xp67`` and 497 ``HB4xp67``, all RVT),
against 4,309 ``HB4xp67`` in release 1.0. The delay is a cell's own at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Release 1.0
     - Depth (median, max)
     - Delay, median rise and fall (ps)
     - Delay, max (ps)
   * - scan SI only
     - 292
     - 2,017
     - 1, 2
     - 16.8 and 17.9
     - 47.4
   * - scan SI and functional logic on one net
     - 0
     - 1,335
     - 
     - 
     - 
   * - functional logic
     - 1,635
     - 643
     - 1, 2
     - 19.8 and 21.0
     - 61.0
   * - flop D
     - 178
     - 166
     - 1, 1
     - 19.4 and 21.5
     - 58.5
   * - SRAM inputs
     - 175
     - 148
     - 1, 1
     - 33.1 and 31.3
     - 70.7

Scan links by clock leaf
------------------------

.. list-table::
   :header-rows: 1

   * - Slice
     - Links
     - No hold cell
     - One
     - Two or more
     - Release 1.0 (links, with cells)
   * - launching and capturing flop on one leaf
     - 4,156
     - 4,082
     - 74
     - 0
     - 1,294, 396
   * - on different leaves
     - 330
     - 121
     - 206
     - 3
     - 3,192, 2,741
   * - from a ``scan_in`` port
     - 4
     - 0
     - 2
     - 2
     - 4, 4

A link with one cell gets 14.2 to 47.4 ps from it (median 17.9 ps, 282 links), against 43.0 to 74.2 ps (median 47.6,
2,936 links) in release 1.0.

Repaired endpoints
------------------

Hold slack at FF with the cells, and with their delay taken away (the load change left out), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Under 0
     - 0 to 10
     - 10 to 15
     - 15 or more
     - Median
     - Minimum
   * - scan SI, with cells
     - 287
     - 0
     - 0
     - 20
     - 267
     - +24.7
     - +11.1
   * - scan SI, without
     - 287
     - 85
     - 111
     - 90
     - 1
     - +5.8
     - -39.9
   * - SRAM input, with
     - 573
     - 0
     - 0
     - 4
     - 569
     - +36.9
     - +11.7
   * - SRAM input, without
     - 573
     - 310
     - 29
     - 11
     - 223
     - -14.7
     - -48.0
   * - flop D, with
     - 1,105
     - 0
     - 0
     - 15
     - 1,090
     - +40.0
     - +12.8
   * - flop D, without
     - 1,105
     - 342
     - 195
     - 72
     - 496
     - +11.2
     - -45.8

Of the 287 repaired scan links, 196 would miss the ECO's 10 ps without their cells and 85 would fail sign-off. In
release 1.0, 3,141 links carried cells and 1,215 of them would have failed sign-off without. An endpoint counts as
repaired when its worst hold path passes a hold cell, so the SRAM and flop D endpoints at 15 ps or more without the
cells pass cells that other endpoints need.

The functional classes hold 1,988 cells against 957 in release 1.0, because the 1,335 cells that served a scan input
and functional loads on one net are split. A functional load now gets a cell of its own where it needs one, and the
scan input beside it gets a smaller one or none.
