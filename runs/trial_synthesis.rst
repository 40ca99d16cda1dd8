Trial synthesis and the coalescing depth
========================================

The first synthesis of the slice at full size, at the SS corner with the project's cell lists, gave far more cells
than the estimate of 25,000. The coalescing buffer was the largest unit, since every entry had its own saturating
adder. ``COALESCE_DEPTH`` was therefore set to 8, the lowest accepted value and the one nearest the estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ``COALESCE_DEPTH``
     - Slice cells (8 macros included)
     - Flops
     - Cell area (um2)
     - SLVT share
     - Worst path (func, ideal clocks, no wires)
   * - synth-1
     - 4e58cc2
     - 16
     - 47,272
     - 5,910
     - 6,348
     - 22.0%
     - +171 ps, 128-entry priority search in the sweep sequencer
   * - synth-2
     - deb2953
     - 8
     - 40,207
     - 5,226
     - 5,408
     - 22.9%
     - +216 ps, the same search as a ripple of 24 OA211 gates
   * - place-1
     - 688f592
     - 8
     - 31,349
     - 4,490
     - 4,373
     - 28.9%
     - +338 ps, buffer join through the shared adder
   * - place-2
     - 2d09021
     - 8
     - 31,271
     - 4,490
     - 4,360
     - 28.5%
     - the same path

A generic mapping of the slice at depth 16 (Yosys gates, hierarchy kept) put 13,383 of 37,385 gates in the coalescing
buffer, 8,393 in the fold and its two products and 4,692 in the lookup.

Between synth-2 and place-1 the slice RTL was reworked for timing and area at the same behaviour. The buffer
adds a join in one shared adder after the match select, the products are built from AND rows with carry-save
reduction, fold fields are carried only where a later stage reads them, and the prefix search is a two-stage tree.
The bench and a cycle-by-cycle trace of every slice port against the RTL of deb2953 were run after each change (the
trace is scratch work and is not kept).

Counts against the estimates at place-2, from the synthesized netlists (buffers and ties included, the slice's 8
macros too) and from the placed databases (taps and macros left out):

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Locked limit (cells)
   * - slice, each of four
     - 25,000
     - 31,271
     - 30,927
     - 50,000
   * - top, own logic
     - 13,000
     - 15,807
     - 16,420
     - 26,000
   * - whole block
     - 113,000
     - 140,891
     - 140,128
     -

The slice is 1.25 times its estimate even at the lowest depth, so its outline was sized from the synthesized area
rather than from the estimate (:doc:`trial_placement`).

Place-2 differs from place-1 only in the squarer, whose two sum arrays are now packed vectors. Yosys 0.69 reads an
unpacked array written by a clocked process as a memory, and with twelve such memories in the flattened top its
threaded clean-up sometimes removed the write ports of the squarer's sums in one slice, so that sign-off's reading of
the RTL (used by the mutants check) zeroed that slice's variance. Nine identical readings gave seven right netlists,
one wrong one and one crash. The synthesis netlist of the slice has fewer memories and was not affected; the top's
own RTL still holds four inferred memories.
