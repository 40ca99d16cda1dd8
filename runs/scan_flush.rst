Scan shift simulation of the placed levels
==========================================

The first scan shift simulation (``make scan-flush``, Icarus, both clocks at 10 ns with ``scan_en`` high) ran on the
databases of place-2 and failed on chains 1 to 3 of every slice and on top chains 17 to 20:

.. code-block:: text

   FAIL: anomaly_slice database: net scan_out[1] is not on port scan_out[1] but carries its name (driven by _29108_/Y)
     1   core_clk  1123  none  odd  -    FAIL   (no walking one seen, X or Z from cycle 1124)
   scan flush in 196 s: 45 failures, SCAN FLUSH FAIL

The RTL ties every scan output low until the chains are stitched, and synthesis keeps that as a tie cell and a
buffer on a net named after the port. The stitching script moved the port onto the chain's last flop but left the
old net with its buffer, so the written netlist drove each of those outputs twice. The script now removes the cells
that drove the port's old net once the port has moved (7 cells a level; place-3).

.. list-table::
   :header-rows: 1

   * - Run
     - Chains that shift
     - Result
   * - place-2
     - slice chain 0 of each slice, top chains 0, 4, 8, 12 and 16
     - 45 failures
   * - place-3
     - all 21 top chains (16 through the slices' netlists) and the 4 chains of the slice alone
     - SCAN FLUSH PASS in 209 s at 4 threads

The measured lengths equal the database's: 1,123, 1,123, 1,123 and 1,121 flops in each slice, 1,015, 1,015, 1,015 and
1,013 in the top's core chains and 88 in the fabric chain. Every chain inverts an odd number of times but the fabric
chain, since the scan flops have only QN. The self-test (``make scan-flush-self-test``, 40 s) swaps the SI pins of
two flops in chains 0 and 1 and leaves one SI of chain 2 open in copies of the slice netlist, and both copies fail.
The simulation has no timing and runs the two clocks in phase; capture and ATPG were not run.
