Clean build signoff-5
=====================

``make signoff`` with the default thread counts (``NUM_THREADS`` 4, ``ROUTE_THREADS`` 8, ``SIGNOFF_CORES`` 8)
started at 16:45 from a fresh clone of commit f32b60b (the flow of 86e14ee; f32b60b changes only documents) with an
empty build folder, and ended at 20:34 with ``17 passed, 3 failed``. Both levels end ``SIGNOFF PASS``.

The clean build of 6b94d62
--------------------------

A clean ``make signoff`` of commit 6b94d62 at the same thread counts (run rebuild-6b94d62, 04:50 to 07:53 to the top's
GDS) gave a top that sign-off fails on items outside the pending list:

- ``_12699_`` (``u_log.staging_record[89]_reg/QN`` to ``u_log.staging_record[24]_reg/SI`` and a hold cell) had its
  pins and no wire in ``6_final.odb``: sign-off read it with no parasitics at SS, TT and FF, as an open in routing
  and LVS, and with -1.6 ps of hold at FF into ``u_log.g_macro[0].u_log.u_macro/wd_in[20]``. The net had its wire
  in the ECO's routed input and in the extraction after its first hold round, and none after the second, which
  inserted no cell. The ECO's log read the same -1.6 ps and ``ECO hold target of 10 ps missed``.
- ``u_dispatch.out_desc[4]_reg`` hung alone on ``wire4352``, a buffer that the tree builder's clock net repair had
  placed 78.4 um from it behind ``clkbuf_leaf_120``; its clock arrived 808.0 ps late at SS on the tree stage's
  estimates, 109.5 ps after the port registers' mean, and 62.8 (FF) to 76.9 ps (SS) after their mean at sign-off,
  against the port skew limit of 50 ps.
- Setup read +16.8 ps against the recorded +38.1 ps, outside the record's 20 ps. What limited it was not analysed.

The flow of 86e14ee adds, against 6b94d62:

- the tree stage moves a register that the clock net repair left on a buffer of its own more than 30 um away onto
  the nearest ungated leaf of its clock port, and removes the repair buffers left without loads (ada2e25); on
  rebuild-6b94d62's placed top it moved ``u_dispatch.out_desc[4]_reg`` to a leaf 1.9 um away, and the registers'
  spread at the tree stage fell from 171.4 to 91.8 ps at SS;
- every ECO round routes again each signal net of two pins or more that has no wire, and the stage stops if one is
  left before fill (83967e3); the check reads no such net on rebuild-6b94d62's routed input and ``_12699_`` on its
  ``6_final.odb``, and ``make unrouted-self-test`` (86e14ee) stops on that database with ``1 signal nets without a
  wire: _12699_``;
- the second bench of the top, ``tests/log_order_tb.sv`` (628b98a), which does not change the layout;
- ``signoff/pending`` without the rows that this flow's build passes (86e14ee).

Build
-----

Time to GDS: slice 3,842 s (detailed route 1,864 s, ECO 900 s), slice views 49 s, top 5,866 s (detailed route
3,246 s, ECO 1,415 s).

- Slice: setup +41.9 ps and hold +7.8 ps after repair at global route (+1.9 ps after the margin of 40 ps); the
  router ended with 0 violations. The ECO read setup +33.6 ps and hold +8.5 ps; its setup round changed no cell, and
  its hold round gave 7 scan inputs delay cells and inserted 3 hold cells, with no net left without a wire and 0
  routing violations after the incremental route: setup +33.6 ps, hold +10.0 ps at FF, the ECO's hold target of
  10 ps met.
- Top: the tree stage moved 1 register off a repair buffer (``wire4352`` removed), and the registers' spread at the
  tree stage was 91.8 ps at SS (636.6 to 728.4 ps). Setup +37.4 ps and hold +11.6 ps after repair at global route
  (+2.4 ps after the margin of 35 ps); the router ended with 0 violations. The ECO read setup +0.2 ps and hold
  +4.8 ps; its setup round repaired 28 slew violations with 27 buffers and 2 cells resized (setup +27.6 ps, hold
  +5.6 ps), and its hold round gave 3 scan inputs
  delay cells and inserted 2 hold cells. After that round's resizer trials, 14 signal nets had their pins and no
  wire, two clock nets among them (``clknet_3_5_0_u_log.staging_clk`` and ``clknet_leaf_27_core_clk_regs``); the
  ECO routed each of them again, and none was left: setup +27.6 ps, hold +10.3 ps at FF, the ECO's hold target met.

The layout pictures were drawn from each level's ``6_final.odb`` by the commands of ``make pictures`` run on their
own (``flow/report/write_def.tcl`` and ``flow/report/layout_picture.py``), with the DEF written outside the build
folder, while sign-off ran:

.. image:: anomaly_detector_signoff_5.png
   :width: 100%

.. image:: anomaly_slice_signoff_5.png
   :width: 30%

Sign-off
--------

``signoff run`` with 8 cores, slice first:

- ``anomaly_slice``: ``SIGNOFF PASS``, 28 checks passed (not applicable: lock, frozen, antenna, rebuilt, levels,
  faults) in 710 s; setup +33.6 ps at SS, hold +10.0 ps at FF, power 64.051 mW, record 20 of 20.
- ``anomaly_detector``: ``SIGNOFF PASS``, 30 checks passed (not applicable: lock, frozen, antenna, faults) in
  1,552 s; setup +27.6 ps at SS (recorded +38.1 ps, within the record's 20 ps), hold +10.3 ps at FF
  (``u_dispatch.g_line[2].desc_q[46]_reg/QN`` to ``u_log.staging_record[93]_reg/SI``), power 295.27 mW, IR drop
  1.58% (9.96 mV at VDD), record 22 of 22. Of the items that failed on rebuild-6b94d62: parasitics read 0 of 20,606
  loaded nets without full parasitics at SS, TT and FF; routing and LVS read 0 open nets; the core clock's port skew
  is 32.8 ps at SS (``u_dispatch.out_desc[55]_reg``, 0 of 141 port registers over 50 ps).

Project checks
--------------

- ``scan-flush``: passed in 265 s, every chain of both routed levels (the slice's 4 and the top's 21) flushed with
  its length and inversion.
- ``reset-x``: passed.
- ``flat-timing``: failed on the core skew across the hierarchy, a row of ``signoff/pending``. Setup +27.6 ps (func,
  SS), hold +9.8 ps (FF) in every mode and corner; the flops' late arrival at SS spreads 136.6 ps and the early one
  121.1 ps against 100, from ``u_slice2/u_baseline.g_macro[1].data_q[6]_reg`` (592.2 ps late) to
  ``u_host_core.overrun_count[2][7]_reg`` (728.8 ps late). The top's own 4,058 flops arrive 652.0 to 728.8 ps late,
  the slices' 592.2 to 675.7 ps, ``u_slice2``'s flops about 25 ps before those of the other three copies.
- ``flat-timing-self-test``: failed. It caught all four bad inputs (a missing netlist, the cut period, a SPEF with
  every capacitance times 10, a net left out of a SPEF), and its good input, this build, failed on the same skew.
- ``measures``: passed; slice utilization 53.69%, SLVT 21.11% of the slice's 33,624 cells and 11.50% of the top's
  19,523, channels between the slices 11.988 um.
- ``latency``: passed, 10 cycles over 13,720 and 59,816 descriptors.
- ``correlate-rc-levels``: failed at the top, a row of ``signoff/pending``. Slice 98.3% of its worst 1,000 paths within
  5% on the routed wires (passed); top 89.4% against 95%, worst ``u_log.staging_slice[1]_reg/D`` at +59.3%, and on
  global routes 87.5%, worst ``u_log.u_staging_gate/ENA`` at -39.0%.
- ``correlate-margins-levels``: passed; the margined slack of each stage lies 31.7 to 35.7 ps under the routed slack in
  the slice and 22.6 to 27.5 ps in the top.
- ``hold-census``: passed; slice 2,264 hold cells (302 on scan inputs only, 1,962 on functional paths), top 1,599 (664
  on scan inputs only, 935 on functional paths), none shared by a scan input and functional logic.
- ``unrouted-self-test``: passed; neither routed level has a signal net without a wire, and with the wire of one net
  destroyed the check finds that net alone.
- The self-tests of ``measures``, ``latency``, ``correlate-rc``, ``correlate-margins`` and ``hold-census``: passed.

Not run
-------

``make handoff`` and ``signoff run --release`` did not run on this build, so release 1.1 is not recorded.
