top-grt-2: the pipelined RTL from synthesis to global route
===========================================================

The RTL of commit f66f304 pipelines the paths that crossed the strip in one
cycle. Our placed netlist of top-scan-1 no longer matched it (``make
equiv-top`` failed at ``disp_ready`` in the second cycle, with 3,466
registers of the reference left without a partner), so we synthesized again
and ran ``make -o slice-views top-place``, ``make equiv-top`` and ``make -o
slice-views -o top-synth top-grt`` with NUM_CORES=4. The slice views are
still those of the placed slice, and the flow is that of top-cts-2 and
top-grt-1 with the scan port fixes of top-early-1.

::

    [INFO FLW-0915] scan_stitch: chain 64 (clk_core rise) holds 751 flops
    [INFO FLW-0915] scan_stitch: chain 80 (clk_fabric rise) holds 586 flops
    [INFO FLW-0915] scan_stitch: chain 82 (clk_reg rise) holds 89 flops
    equiv: PASS
    total_overflow 600274

The equivalence proof took 13 s, and the netlist after the tree's repairs
and global route proves equal too (``CHECK_TOP_DB`` set to
``5_1_grt.odb``, 23 s). The ``clk_core`` tree has 1,020 to 1,076 ps
of latency and 56.2 ps of skew, the ``clk_fabric`` tree 427 to 430 ps and
3.0 ps. At global route the tightest gcell, at (293.0, 272.5) um, asks for
447% of what detailed routing can fill, and 18.7% of the die is over 100%.

The new RTL halves the overflow, but 600,274 tracks remain, again in the
strip around the SRAM pairs and in the lane request bands. A trial with the
capacity reduction at 0.05 on every layer in place of 0.25
(``build/cavy_rf_runs/grt-adj``) still left 334,086 tracks, so the capacity
that detailed routing needs cannot be given away to close it. The strip
needs fewer wires or more room.

The worst placed path is new: ``u_group_memory.second_address[69]`` to the
bank data registers of bank 3, at -1,093.5 ps, a register that no region
holds beside the banks. After the tree, setup repair resized 43,412 cells
and brought the worst slack from -1,307 to -896 ps. The worst hold misses at
global route are at the ALU outputs that the slices drive (``u_slice0`` to
``alu_operand[958]``, -395.9 ps at SS), on nets that no repair may touch,
and they follow from the views of the placed slice with their 1.58 pF clock
pin, as in top-cts-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-1 (RTL of 75852ea)
     - top-grt-2 (RTL of f66f304)
   * - Cells after synthesis (flops)
     - 64,187 (12,914)
     - 66,696 (13,269)
   * - WNS, TNS placed (ps, ns)
     - -752.0, -707
     - -1,093.5, -1,898
   * - Placement's route estimate, worst gcell
     - 648%
     - 474%
   * - clk_core skew of the tree (ps)
     - 118.5
     - 56.2
   * - WNS, worst hold after the tree's repair, both corners (ps)
     - -1,454.3, -288.1
     - -896.4, -154.0
   * - WNS, TNS at global route (ps, ns)
     - -1,953.0, -3,404
     - -1,499.6, -2,940
   * - Worst hold at global route, SS and FF (ps)
     - -355.5, -287.7
     - -395.9, -236.3
   * - Overflow (tracks)
     - 1,166,126
     - 600,274
   * - Cells (cell area, um2)
     - 100,131 (15,015)
     - 95,483 (14,530)

Detailed routing, the final database and the GDS were not run, because the
global route overflows, and the sign-off of slack and electrical rules needs
the routed layout.
