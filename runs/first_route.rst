First clock tree and route of the slice
=======================================

Run route-1 took the placed slice (commit f3faf1f, the RTL of 2d09021, before the scan tie-off fix) through the clock
tree, global route and detailed route with the stages of ``flow/cts`` and ``flow/route`` at 6 threads, in a scratch
build. It stopped at filler placement, so no routed database with fill, no extraction and no sign-off check exist yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Clock and routing
     - Run time, peak memory
   * - clock tree, before repair
     - -105.8 (TNS -1,368)
     - -52.2 (TNS -24,299)
     -
     -
   * - clock tree, after repair
     - +19.6, -0.4 after the 20 ps margin
     - -4.5 (one endpoint)
     - mean insertion 309 ps at SS, register and SRAM arrivals 266 to 362 ps (96 ps)
     - 185 s, 1.6 GB
   * - global route, after repair
     - +0.2
     - +9.1
     - overflow 0, 27.2% of resources (M2 46%, M3 47%)
     - 207 s, 2.1 GB
   * - detailed route
     -
     -
     - 2 markers, 230,871 um of wire, 356,033 vias
     - 2,572 s, 13.6 GB

Hold repair added 3,486 HB4xp67 cells, close to the 3,500 that the floorplan allowed for. The tree has 432 BUFx24
cells. The 20 ps clock tree margin was too small: setup fell by about 38 ps from clock tree to global route
parasitics, which the margin fit must take up.

The router's violations fell from 9,549 to 2 in six iterations and then stayed at 2:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_baseline.g_macro\[1\].u_macro.u_macro net:u_baseline.g_macro\[0\].u_macro.read_data\[0\]
       bbox = (16.6960, 145.9200) - (16.7200, 145.9680) on Layer M4

Both markers are between the lowest read data pin of the upper baseline macros and the edge of the macro stacked
below it, on M4 at the line where the two macros meet. The macros of each stack abut, so the pin's wire has no room
to leave along the edge. The fix is a gap of a few routing pitches between the stacked baseline macros.

Filler placement then stopped with ``DPL-0050 No fillers found for RVTN``: the set-up listed LVT fill cells only,
while the hold cells are RVT and part of the logic SLVT. The set-up now lists fill cells of all three flavours
(commit 24165bd), which has not yet been run through a route.

Not run: extraction, routed timing, the layer RC fit, the margin fit, the slice abstract from a routed database, and
every sign-off check after placement.
