top-cts-2: clock trees with the channel regions lifted
======================================================

We ran ``make -o slice-views -o top-synth top-cts NUM_CORES=4`` after the
fixes of top-cts-1: the channel regions are lifted while the tree is built
and legalized, and the tree's buffers of the channel flops join the regions
when they come back. Hold repair is held to ten passes. Placement, RTL and
slice views are those of top-scan-1 (placed WNS -752 ps).

The trees, as the tree builder summed them up: ``clk_core`` 982 to 1,100
ps of latency with 118.5 ps of skew and 2,293 ps edges at the slice pins,
``clk_fabric`` 418 to 423 ps with 5.3 ps and 34 ps edges, ``clk_reg`` 69.5
to 70.0 ps with 0.5 ps. The hook's own lines::

    [INFO FLW-0968] cts_repair: u_group_memory.u_banks.u_bank3.u_macro clk on clknet_leaf_188_clk_core, 4.8 um from its nearest register
    [INFO FLW-0969] keep_regions: 205 cells joined a channel region, 23 moved back to their loads
    worst slack max -1454.3
    worst slack min -288.1

The fabric tree is now balanced within 5 ps, with clean edges in the
channels. Every SRAM clock pin hangs on a register leaf between 4.8 and
47 um away. The ``clk_core`` tree still waits for the slices' clock pins,
whose 1.58 pF in the views of the placed slice gives them edges of 2.3 ns.
All of the top's registers are therefore clocked about 1 ns late, and the
port budgets, which count from the mean register arrival, move with them.
This goes away with views of the routed slice, whose clock pin drives the
slice's own tree.

Setup repair found 8,039 failing ends and took back every step it tried.
Hold repair added 2,081 buffers in its ten passes. Its worst end stayed at a
slice's ALU input (``u_slice2/alu_result[280]``), which the top pin drives
through a net that no repair may touch, so the miss there follows from the
slice view's late clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (top-scan-1)
     - top-cts-2, before repair
     - top-cts-2, after repair
   * - WNS, both corners in the hook (ps)
     - -752.0 (ideal clocks)
     - -1,469.5
     - -1,454.3
   * - Worst hold, SS and FF (ps)
     - +21.7 (ideal clocks)
     - -270.4
     - -288.1
   * - WNS and TNS in the stage report, SS (ps, ns)
     - -752.0, -707
     -
     - -1,863.4, -2,315
   * - Worst hold in the stage report, SS (ps)
     - +21.7
     -
     - -396.9
   * - clk_core skew by the timer, derates included (ps)
     -
     - 362.9
     - 389.5 (report_clock_skew)
   * - clk_fabric skew by the timer (ps)
     -
     - 57.4
     - 90.8 (report_clock_skew)
   * - Cells (buffers)
     - 97,030 (32,886)
     -
     - 100,131 (35,987)
   * - Cell area (um2)
     - 14,645
     -
     - 15,015

The stage report times at SS alone, with the platform's wire values, and
reads 409 ps worse than the hook, whose clock wires are estimated on M5.
Its worst setup path is the reset pin's bounded path to ``alu_op_valid``,
whose input delay counts from the mean register arrival and so carries the
1 ns of the tree. The views of the routed slice were not there, so no tree
was built against the slices' real insertion delay.
