Incremental ECO route
=====================

Until commit 72abaa1 the ECO stage routed every signal net again whenever it changed a cell: 34 minutes on the slice
(route-3) and 86 on the top (top-2). On the slice that whole reroute moved hold at FF from +7.7 to +3.1 ps, under
the stage's own target of 10 ps.

The first incremental trials stopped in the detailed router with ``checkConnectivity break`` on 4,039 untouched nets
and then signal 11. The cause was the stage's own opening extraction: ``extract_parasitics`` rewrites every routed
wire in the database as a tree from its driver and drops the router's patch shapes (a DEF of the slice shrank from
44.0 to 25.6 MB across it, with all 36,183 nets re-encoded). A trial that changed one cell with no extraction routed
clean. The stage now copies each signal wire before the extraction and puts it back after (the DEF of the restored
wires equals the original), edits between ``global_route -start_incremental`` and ``-end_incremental``, and destroys
the wires of the nets whose pins changed or whose cells are new, resized or moved. The clock root nets lose their
double-spacing rule while the router runs: on an unchanged database the router otherwise flagged 198 spacing markers
on the kept roots. Should violations remain, the stage routes every signal net again and says so in its log.

Both methods were run on copies of the same routed databases, at 6 threads on a shared machine, and timed with the
stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Level, method
     - Cells changed
     - Nets routed again
     - Time
     - Peak memory
     - Violations
     - Setup WNS at SS
     - Hold WNS at FF
   * - slice (route-3), whole reroute
     - 28
     - 36,183
     - 2,042 s
     - 14.9 GB
     - 0
     - +37.9 ps
     - +3.1 ps
   * - slice (route-3), incremental
     - 28
     - 61
     - 871 s
     - 15.7 GB
     - 0 (139, 1, 0 by iteration)
     - +24.7 ps
     - +4.8 ps
   * - top (top-2), whole reroute
     - 18
     - 23,590
     - 5,176 s
     - 13.3 GB
     - 0
     - +39.1 ps
     - +4.3 ps
   * - top (top-2's routed database), incremental
     - 28
     - 59
     - 980 s
     - 13.7 GB
     - 0 (558, 10, 5, 0 by iteration)
     - +31.4 ps
     - +2.0 ps

The slice's two runs start from the same database at +25.0 ps and +7.7 ps and make the same edits (22 hold buffers,
six clock leaves split). The incremental route keeps setup where it was, where the whole reroute happened to gain 13
ps. The top's two are not like for like: the technology set-up changed between them, so the incremental run started
from +34.2 and +10.9 ps and made different edits (two leaf splits and 14 hold buffers).

Hold stays under the stage's 10 ps target on both levels. On each, the worst hold path is a scan shift hop onto a
clock leaf that the stage has just split: hold repair sees the split's new net only through its wire estimate
(EST-0027), so it misses the extra clock delay. A second hold round after the route has not been tried. In the clean
build at commit 72abaa1 the slice's ECO found nothing to change (0 cells, 0 nets, 178 s), since the routed slice
already met +43.3 ps and +10.7 ps.

The fallback to a whole reroute was run once, forced by a router end iteration of 0: the log lines came in order.
Its router-error branch and the check for kept nets whose guides changed were not exercised. The stage still exits 0
when violations remain after the fallback, leaving them to sign-off's DRC.
