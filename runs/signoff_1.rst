Clean build signoff-1
=====================

``make signoff NUM_THREADS=8 SIGNOFF_CORES=8`` ran from a fresh clone of commit 72abaa1 with an empty build folder,
from 05:01. Both levels were built to GDS from synthesis with the clock sink balancing, the placement stage's setup
repair, each level's own layer RC and the incremental ECO. Two generated files were committed while it ran and pulled
into the clone before the sign-off steps read them, each changing no input of any stage (the stamps match): the top's
bump source points (bc32c95), since the three M9 strap offsets moved the west VSS column by 3.2 um, and the record of
the new goal figure ``descriptor_latency_spread_cycles`` (5d7049b). The sign-off runs and project checks below were
also run on the same build folder into scratch folders while the make went on, where the top's first sign-off run
failed only its record check for want of that figure; the make's own sign-off runs of both levels ended ``SIGNOFF
PASS``. The scan flush (all 21 chains), the four-state reset simulation, the measures and the latency pass, and
``make handoff`` wrote and read back all 82 views in 262 s.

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
     - Before (route-3, top-2)
   * - sign-off
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 31 checks
     - both ``SIGNOFF PASS``
   * - setup WNS at SS (sign-off)
     - +43.3 ps
     - +57.6 ps
     - +37.9, +39.1 ps
   * - hold WNS at FF (sign-off)
     - +10.7 ps
     - +10.2 ps
     - +3.1, +4.3 ps
   * - clock skew (sign-off, level alone)
     - 38.8 ps
     - 44.4 ps
     - 54.3 ps (slice); not recorded for the top
   * - static IR drop
     - 0.38%
     - 1.58%
     - 0.38%, 1.58%
   * - power
     - 64.1 mW
     - 294.7 mW
     - 64.1, 294.7 mW
   * - utilization
     - 55.3%
     - 78.4% with the slices
     - 55.3%, 78.4%
   * - ECO stage
     - nothing to change, 178 s
     - 11 cells, 22 nets routed again, 0 violations
     - whole reroute, 34 and 86 minutes
   * - detailed route
     - 1,893 s, 14.0 GB (8 threads)
     - 4,479 s, 13.0 GB (8 threads, shared machine)
     - 1,857 s, 4,480 s (6 threads)

Flat timing of both levels (``make flat-timing``): setup +46.7 ps at SS, hold +10.2 ps at FF, and the core skew
across both levels at most 71.2 ps (FF, late; 61.8 ps late and 54.0 ps early at SS), against 106.9 ps on top-2. The
check itself fails, on one load-less clock buffer of the top (below).

.. code-block:: text

   func  SS  flop  all  late   22018  61.8  625.2 u_slice0/u_baseline.g_macro[1].pending_prefix[0]_reg/CLK  687.0 u_slice3/u_lookup.alarm[82]_reg/CLK
   func  SS  flop  all  early  22018  54.0  546.5 u_slice0/u_baseline.g_macro[1].pending_prefix[0]_reg/CLK  600.5 u_dispatch.g_line[1].desc_q[23]_reg/CLK
   func  FF  flop  all  late   22018  71.2  386.6 u_slice0/u_fold.u_scale.carry_q[25]_reg/CLK               457.8 u_slice3/u_lookup.alarm[82]_reg/CLK

The clock groups at the final stage, midway between early and late at SS:

.. code-block:: text

   slice: registers 4490 pins, 258.8 to 294.7 ps, spread 36.0 ps; SRAM clock pins -11.5 to +5.1 ps from the mean
   top:   registers 4058 pins, 599.2 to 643.6 ps, spread 44.4 ps; SRAM clock pins -3.7 to +13.0 ps;
          slice pins with their insertion delay -0.1 to +20.7 ps from the mean

Correlation:

.. code-block:: text

   slice  layer RC, routed wires 99.8% within 5% (global routes 99.7%): PASS
   slice  3_place -43.8, 4_cts -43.3, 5_1_groute -37.1 ps against routed +43.3 ps: PASS
   top    3_place -63.9, 4_cts -69.6, 5_1_groute -55.6 ps against routed +60.9 ps: FAIL, over 50 ps
   top    layer RC: stopped on EST-0026 while estimating the global routes

Misses
------

- Flat timing fails its annotation check on ``delaybuf_8_core_clk``, a buffer of the tree builder whose output net has
  no load and so no wire in the SPEF. The global-route balancing had moved a clock gate's pin from that buffer's net
  up to the net above, and left the buffer. ``flow/cts/balance_sinks.tcl`` now removes a buffer that a move leaves
  without a load; no build has run with it yet. Setup, hold and skew all pass in the same run.
- The top's stage margins lie 55.6 to 69.6 ps under its routed WNS. Balanced clocks gave the routed top about 20 ps
  more than top-2, while each stage still repairs to the shared margins, so the routed WNS rose above 50 ps. This is
  the second attempt at the top's margins: the first (top-2) repaired no setup at placement and lay 108.4 ps under.
  Margins for the top about 20 ps lower (placement 70, clock tree 40, global route 35 ps) would bring each stage
  within the bar if the routed WNS falls by the same amount; that is the next build.
- The layer RC check at the top stops on a warning of its global-route estimate: the stored guides of ``net4900``
  do not reach the output pin of ``hold4900``, a hold buffer from the clock tree stage. The cause was not traced;
  the ECO's incremental global route is the likely one, since the database of top-2, whose ECO routed every net
  again, passed this check. The check's held figure, on the routed wires, was not reached.

The make ended ``13 passed, 4 failed``: flat-timing, flat-timing-self-test, correlate-rc-levels and
correlate-margins-levels. The flat timing self-test caught all four of its bad inputs (a missing netlist, a cut
period, an inflated SPEF, a missing net), and failed because its good input, this build, fails the annotation check
above.

Not done in this run: the release bars (``signoff run --release``).
