Clean build signoff-2 (release 1.0)
===================================

``make signoff NUM_THREADS=14 ROUTE_THREADS=14 SIGNOFF_CORES=14`` ran from a fresh clone of commit 84f6603 with an
empty build folder, from 11:07 to 14:09 (3.0 hours). Both levels were built from synthesis to GDS with the stage
margins of each level, the layer RC of each level fitted by each net's relative error, the clock sink balancing and
the incremental ECO. No file was committed or pulled into the clone while it ran. The make ended ``17 passed, 0
failed``: both sign-off runs end ``SIGNOFF PASS``, and flat timing, the measures, the latency, both correlation
results at both levels, the scan flush of all 21 chains, the four-state reset simulation and every self-test pass.
The measures check of that commit allowed the slice's utilization two points either side of 54%; the slice's 55.4%
misses the one-point target of the specification, which the check now holds.
``make handoff`` then wrote and read back all 82 views in 105 s, and ``signoff run --release`` ran at both levels on
the same build folder (below).

.. image:: anomaly_detector_6_final.png
   :width: 100%

.. image:: anomaly_slice_6_final.png
   :width: 30%

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 24

   * - Figure
     - Slice
     - Top
     - Before (signoff-1)
   * - sign-off
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 31 checks
     - both ``SIGNOFF PASS``
   * - setup WNS at SS (sign-off)
     - +37.3 ps
     - +19.9 ps
     - +43.3, +57.6 ps
   * - hold WNS at FF (sign-off)
     - +11.3 ps
     - +6.4 ps
     - +10.7, +10.2 ps
   * - clock skew (sign-off, level alone)
     - 41.0 ps
     - 68.8 ps
     - 38.8, 44.4 ps
   * - static IR drop
     - 0.38%
     - 1.58%
     - 0.38%, 1.58%
   * - power
     - 64.1 mW
     - 294.4 mW
     - 64.1, 294.7 mW
   * - utilization
     - 55.4%
     - 78.4% with the slices
     - 55.3%, 78.4%
   * - SLVT share of standard cells
     - 19.89%
     - 10.31%
     - 20.06%, 10.49%
   * - ECO stage
     - nothing to change, 120 s
     - 28 cells, 54 nets routed again, 0 violations, 618 s
     - nothing, and 11 cells with 22 nets
   * - detailed route
     - 1,407 s, 16.3 GB (14 threads)
     - 3,361 s, 15.2 GB (14 threads)
     - 1,893 s, 4,479 s (8 threads)

Flat timing of both levels (``make flat-timing``): setup +19.7 ps at SS, hold +6.4 ps at FF, and the core skew across
both levels at most 82.0 ps (SS, late), against 100 ps, with no driver left unannotated:

.. code-block:: text

   func  SS  flop  all  early  22018  69.7  523.2 u_slice0/u_baseline.g_macro[1].data_q[6]_reg/CLK  592.9 u_key_table.hold[0][12]_reg/CLK
   func  SS  flop  all  late   22018  82.0  598.4 u_slice0/u_baseline.g_macro[1].data_q[6]_reg/CLK  680.4 u_key_table.hold[0][12]_reg/CLK
   func  FF  flop  all  late   22018  81.2  371.9 u_dispatch.g_line[3].desc_q[48]_reg/CLK           453.1 u_slice1/u_lookup.alarm[129]_reg/CLK

The clock groups at the final stage, at SS:

.. code-block:: text

   slice: registers 4490 pins, 254.1 to 295.0 ps, spread 41.0 ps; SRAM clock pins -8.7 to +17.1 ps from the mean
   top:   registers 4058 pins, 567.9 to 636.6 ps, spread 68.8 ps; SRAM clock pins -7.5 to +21.8 ps;
          slice pins with their insertion delay -4.0 to +27.7 ps from the mean

Correlation:

.. code-block:: text

   slice  layer RC, routed wires 99.5% within 5% (global routes 99.6%): PASS
   slice  3_place -39.3, 4_cts -36.7, 5_1_groute -36.5 ps against routed +37.3 ps: PASS
   top    layer RC, routed wires 98.6% within 5% (global routes 99.1%), no pin without a global route: PASS
   top    3_place -21.0, 4_cts -23.2, 5_1_groute -18.8 ps against routed +19.9 ps: PASS

What changed since signoff-1
----------------------------

- The balancing removes a tree buffer that a move leaves without a load, so flat timing's annotation check passes.
- Each level has its own stage margins (slice 75, 45 and 40 ps, top 65, 35 and 35 ps), derived in the specification's
  section Stage margins. A first try at commit 474c9dc kept the slice at 90, 60 and 55 ps. It routed the slice at
  +52.2 ps, 50.8 to 53.3 ps under the stages, and was stopped there. The margins were then lowered at both levels.
- Both layer RC sets were fitted again from signoff-1 by each net's relative error (*Layer RC refit by relative
  error*). The check lists a pin that the estimate from global routes cannot reach beside that leg's figure instead
  of stopping. No such pin came up in this build.

The top's setup WNS fell from +57.6 to +19.9 ps and its hold from +10.2 to +6.4 ps. That is what the lower margins
ask of it: the stages repair less and the routed WNS lands within the bar. Hold slack stays positive at every corner
after sign-off's 10 ps of hold uncertainty, but under the ECO's own target of 10 ps. The top's register spread rose
from 44.4 to 68.8 ps at the final stage, and the flat skew from 71.2 to 82.0 ps, still under 100. The latest flop in
flat timing is the top's ``u_key_table.hold[0][12]_reg`` (680.4 ps late at SS).

Release runs
------------

After ``make handoff``, ``signoff run --release`` ran at both levels on the same build folder with folders of their own
(``-j 6`` for the slice and ``-j 8`` for the top, side by side):

.. code-block:: text

   SIGNOFF PASS anomaly_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS anomaly_detector: 31 passed; not applicable: frozen, antenna, faults

Both reports carry ``"release": true`` and no check left out. The slice's run took 17 minutes and the top's 26. The
clone still held signoff-1's three rows in ``signoff/pending``, which name project checks, not sign-off items; they
were removed from the project once signoff-2 had passed them.

Not checked in this run: signal integrity, electromigration and characterized SRAM power, which no step of the flow
analyses (see *Anomaly detector integration notes*, section Not analysed).
