First route of the top level
============================

Run top-1 took the top from synthesis to GDS in the main build, with the slice views of run eco-1
(:doc:`route_2`). Placement ran at 8 threads and every later stage at 6. Two trial runs came before it, both with
earlier slice views, and decided the floorplan and the clock tree.

Global route overflow
---------------------

The first trial (slice views from the slice's global route) spent over 25 minutes in the global router's maze
routing without a result. A bounded rerun with a congestion report showed 1,709 horizontal overflows and 13 vertical
ones, almost all between x = 160 and 220 um and below y = 60 um:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_03245_ net:_03462_ net:_12997_ net:learn\[0\] net:u_log.g_macro\[0\].u_log.read_data\[34\] ...
       comment: capacity:7 usage:8 overflow:1
       bbox = (172.7100, 5.1300) - (173.2800, 5.7000) on Layer -

That is the 16.2 um gap between the two log macros in the middle of the spine. The macros block M1 to M4, so every net
between the west and east halves of the spine crosses in that gap, where it also meets the log's own read data. The
gap went to 32.4 um and the global route adjustments of the horizontal layers from 0.5, 0.2 and 0.2 (M2, M4, M6) to
0.3, 0.1 and 0.1. Global route then took 191 s with no overflow, 12.1% of resources in use.

Clock tree
----------

The tree builder put the slices' clock pins on its macro tree, balanced by their insertion delay, with delay buffers
in front of the top's own registers. In the second trial the slice pins came out between 299 and 340 ps at SS
(global route parasitics) against a slice insertion delay of 279 ps, and the top's registers between 596 and 670 ps,
so the slice registers landed up to 60 ps apart from slice to slice. A step after the tree now brings each slice pin to
the top registers' mean arrival less the slice's insertion delay, with BUFx4 buffers in front of the pin
(``flow/cts/balance_blocks.tcl``). In run top-1 it put one buffer in front of each pin:

.. code-block:: text

   blocks: anomaly_slice insertion 277.4 ps, clock pins wanted at 324.6 ps at SS
   blocks: u_slice0 clock pin at 338.1 ps, 304.1 ps before 1 buffers
   blocks: u_slice1 clock pin at 327.8 ps, 291.3 ps before 1 buffers
   blocks: u_slice2 clock pin at 348.1 ps, 311.6 ps before 1 buffers
   blocks: u_slice3 clock pin at 334.2 ps, 307.1 ps before 1 buffers

The first trial also hung both log macros on a ``fabric_clk`` leaf, the nearest one, though they are clocked by
``core_clk``. The SRAM clock pins now go only to leaves of their own clock.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
     - Run time, peak memory
   * - placement
     - +21.1, -28.9 after the 50 ps margin
     - not timed
     -
     - 42 s, 1.1 GB
   * - clock tree, after repair
     - +37.3, -2.7 after the 40 ps margin
     - +13.9
     - mean register insertion 602 ps at SS
     - 247 s, 1.4 GB
   * - global route, after repair
     - -0.7 (TNS -1.6)
     - +15.0
     - overflow 0
     - 191 s, 2.1 GB
   * - detailed route and fill
     -
     -
     - 0 markers
     - 3,394 s, 10.9 GB
   * - routed, OpenRCX
     - -14.3 (TNS -88.5, 8 endpoints)
     - +5.4
     - ingress to key table bypass registers
     -

The routed misses are the paths from the ingress port registers through the hash to the key table's bypass
registers (``u_ingress.port_desc[41]_reg`` to ``u_key_table.bypass_way[2]_reg``, -14.3 ps). The clock tree and
global route margins were both optimistic here: -2.7 and -0.7 ps against -14.3 ps routed.

Trial sign-off of the routed database
-------------------------------------

A whole ``signoff run`` on the routed top before its ECO (``-D final=6_pre_eco``) found, besides the setup misses:

.. code-block:: text

   fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_burst[0], ...
   fail slew/func/SS: 21 pins over; worst _16102_/Y 0.3975 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[18], scan_out[19], scan_out[20]
   fail hold/func/FF: -0.001323 ns (at least 0), in_desc[61] to u_ingress.port_desc[61]_reg/D
   fail slew/func/TT: 60.956 ps (at most 60), u_ingress.hash_valid_reg/CLK; 2 of 4146 pins over
   fail drop/VDD: 9.6802 % (at most 2.5), 61 mV at u_key_table.g_macro[0].u_key.u_macro (6.34, 19.104)
   fail drop/VSS: 9.2044 % (at most 2.5), 58 mV at u_key_table.g_macro[0].u_key.u_macro (6.34, 18.72)

The AHB inputs that the interface ignores are now listed with their reason, and the ECO stage took the rest but the
drop: it repairs slew and capacitance at the top, buffers the ``scan_out`` ports and splits the slow clock leaves, then
repairs hold and setup.

The drop is a fault of the top's power grid. Half of the spine's cell terminals (39,385 of 77,635) lie beyond 2.5%,
from 9.7% at the west end of the spine to 2.7% at x = 120 um and 1.1% east of x = 300 um, while the worst drop under
the slices is within 1%. The VDD bumps on their 50 um grid leave the spine without a row (the lowest VDD row is at
y = 57.8 um, above the spine), the M8 straps follow the bump rows, so the spine is fed through the M7 straps alone,
and its west end also carries the two key macros. VSS, which has a bump row inside the spine, drops almost as far
(9.2%), so the bumps alone do not explain it, and the cause is not yet settled. The fix changes the top's power grid
and needs the top rebuilt from its floorplan, which this run did not do.

ECO and the final top
---------------------

The ECO then repaired slew on 47 nets (15 cells resized, 4 buffers), buffered ``scan_out[16]`` to ``scan_out[20]``,
split two clock leaves, added 13 hold buffers and repaired setup to +1.4 ps against its estimates, and routed every
net again (0 markers). On the extracted result the final top is worse than the first route:

.. list-table::
   :header-rows: 1

   * - Routed and extracted, flow mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - top-1 before the ECO
     - -14.3 (TNS -88.5)
     - +5.4
   * - top-1 after the ECO
     - -74.5 (TNS -868)
     - +3.1

The worst path now runs through ``clone8106`` (BUFx4), which the setup repair cloned and the legalizer placed away
from its 11 loads. After the reroute it drives them in 250 ps. The ``scan_out`` buffers went to the ports, far from
the last flops of their chains, and their inputs are among the 39 pins over the 320 ps slew limit at SS. The whole
``signoff run`` on the final top failed slack, electrical and ir, and passed the other checks that it ran, DRC, LVS,
equivalence, gate simulation and the check of levels among them. These three misses stand in ``signoff/pending``, and a second whole run with that list ended ``SIGNOFF OPEN
anomaly_detector: 28 passed; open: ir, slack, electrical``.
The next ECO round must keep gate cloning out of the setup repair, place each port buffer beside its driver, and have
a setup margin, which takes another full detailed route of about 45 minutes.

Flat timing of the final databases (``make flat-timing``, six sessions, about two minutes each) found no hold miss
(+3.1 ps at FF at worst) and the same setup miss as the top alone, -74.5 ps at SS. The core clock arrives at the 22,018
flops of both levels within 86.4 ps at SS (late view) and 73.1 ps (early view), against the 100 ps limit.
