Hold cell census of release 1.0
===============================

Release 1.0 is the clean build signoff-2 of commit 84f6603. Its routed levels hold 4,309 hold cells in the slice and
4,428 in the top's own logic, where the four slices are block instances read through their timing views. The census
read both ``6_final`` databases with their extraction at FF, in scan shift mode for the SI endpoints and in func for
the others, with the 10 ps of hold uncertainty of the constraints. It ran as
``make hold-census CENSUS_STAGE=6_final`` with ``BUILD`` set to signoff-2's build folder and ``CENSUS_DIR`` to a
folder outside it, and took 72 s at 4 threads. ``make hold-census-self-test`` then failed the census, as it should, on
a copy of the slice with the output of ``hold3345`` moved onto a net without a load, and on a copy without its
``6_final.spef``:

.. code-block:: text

   hold_census: FAIL: hold cell hold3345 (HB4xp67_ASAP7_75t_R) drives no load on net hold_census_unloaded
   hold_census: FAIL: .../self-test/no_spef/anomaly_slice/6_final.spef is missing

Hold cells by endpoint
----------------------

Each hold cell is traced forward through the hold cells after it to the pins that its chain reaches. Every slice cell
is an ``HB4xp67`` of RVT. The top has 4,375 of them, 51 ``BUFx2`` of RVT and 2 ``BUFx2`` of SLVT that carry hold
repair's names, so a later repair resized them. The delay is a cell's own at FF with the early derate.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice cells
     - Top cells
     - Depth (median, max)
     - Slice delay, median rise and fall (ps)
     - Delay, max (ps)
   * - scan SI only
     - 2,017
     - 1,798
     - 1, 3
     - 39.7 and 46.5
     - 68.1, top 78.8
   * - scan SI and functional logic on one net
     - 1,335
     - 1,877
     - 1, 3
     - 42.9 and 49.7
     - 74.1, top 73.9
   * - functional logic
     - 643
     - 519
     - 1, 2 (top 3)
     - 36.2 and 42.9
     - 75.1, top 87.3
   * - flop D
     - 166
     - 89
     - 1, 1
     - 34.9 and 42.1
     - 57.9, top 82.0
   * - SRAM inputs
     - 148
     - 145
     - 1, 1 (top 2)
     - 56.9 and 62.8
     - 73.0, top 82.7

No hold cell of the top drives a slice input directly. In both levels every SI chain that shares its net with
functional loads drives gate inputs and no flop D. The functional logic class is defined by the cells that its chains
reach directly, and a plain buffer counts as a gate there. Traced on through plain buffers, 114 of the slice's 643 end
at flop D, 5 at SRAM inputs and 1 at an SI pin; at the top 135 of 519 end at flop D, 10 at SRAM inputs and 1 at a slice
input.

Scan links by clock leaf
------------------------

Each scan flop's SI is traced back through hold cells and buffers to the flop that launches it. A link is on one leaf
when both flops' CLK pins are on the same clock net.

.. list-table::
   :header-rows: 1

   * - Level, launch and capture
     - Links
     - No hold cell
     - One
     - Two or more
     - Scan shift slack at SI, median and min (ps)
   * - slice, same leaf
     - 1,294
     - 898
     - 377
     - 19
     - +21.1, +14.3
   * - slice, different leaves
     - 3,192
     - 451
     - 2,556
     - 185
     - +50.1, +11.3
   * - slice, from ``scan_in``
     - 4
     - 0
     - 3
     - 1
     - +46.6, +38.4
   * - top, same leaf
     - 1,228
     - 692
     - 530
     - 6
     - +22.4, +11.8
   * - top, different leaves
     - 2,913
     - 180
     - 2,425
     - 308
     - +52.4, +6.4
   * - top, from ``scan_in``
     - 5
     - 0
     - 2
     - 3
     - +47.4, +15.5

Slack of the repaired endpoints
-------------------------------

An endpoint counts as repaired when its worst hold path at FF passes a hold cell. The slack without the cells takes
away the delay of the cells on the worst path of each edge at the endpoint and keeps the lesser of the two, so it
leaves out the change of load that removing them would bring.

.. list-table::
   :header-rows: 1

   * - Level, endpoint (mode)
     - Endpoints
     - With cells, median and min (ps)
     - Without, under 0
     - 0 to 10
     - 10 to 15
     - 15 or more
     - Without, median (ps)
   * - slice, SI (scan shift)
     - 3,141
     - +53.9, +18.1
     - 1,215
     - 1,054
     - 776
     - 96
     - +3.6
   * - slice, SRAM input (func)
     - 519
     - +64.9, +13.1
     - 306
     - 21
     - 12
     - 180
     - -17.5
   * - slice, flop D (func)
     - 1,109
     - +54.3, +20.5
     - 369
     - 189
     - 73
     - 478
     - +9.8
   * - top, SI (scan shift)
     - 3,274
     - +54.5, +12.8
     - 1,014
     - 1,544
     - 683
     - 33
     - +4.1
   * - top, SRAM input (func)
     - 408
     - +89.5, +22.4
     - 271
     - 8
     - 8
     - 121
     - -13.3
   * - top, flop D (func)
     - 2,331
     - +148.7, +17.3
     - 204
     - 183
     - 167
     - 1,777
     - +68.7
   * - top, slice input (func)
     - 11
     - +72.4, +64.0
     - 0
     - 0
     - 0
     - 11
     - +31.6

With its cells no repaired endpoint is under 0 ps. On the 2,936 slice links with a single hold cell, that cell gives
43.0 to 74.2 ps (median 47.6) on the falling edge, which decides the slack without the cells on every repaired slice
link. The top's flop D endpoints keep a median of +148.7 ps. On the worst paths of 1,237 of them lies a cell that also
serves SI links on its net, and the 967 whose paths carry only such cells have a median of +167.7 ps.

Notes on the figures
--------------------

- Two slice cells reach both flop D and gate inputs, and are counted as functional logic.
- The link into ``u_baseline.g_macro[0].data_q[34]_reg`` runs through a plain buffer, which the census passes.
- The slack without the cells takes each edge's own cell delays away and keeps the worse edge. The worst slack of
  2,936 of the 3,141 repaired links is on the falling edge, where one cell gives about 7 ps more than on the rising
  edge (35.9 to 69.8 ps, median 40.9). Taking the rising delay from the worst slack instead would give 629 links
  under 0, 901 from 0 to 10 and 1,611 at 10 or more, so a reading by one edge understates the need by half.

What was not checked
--------------------

The census reads one corner (FF) and the top alone, so the slices' hold cells seen from the top's chains are not in
the top's figures. The estimate without the cells keeps each net's load and wire as routed. The same scripts were also
run on signoff-2's ``3_place`` (no hold cells), ``4_cts`` and ``5_1_groute`` databases, whose figures are not recorded
here.
