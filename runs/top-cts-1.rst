top-cts-1: the first clock tree of the top, stopped in hold repair
==================================================================

We ran ``make -o slice-views -o top-synth top-cts NUM_CORES=4`` on the
placement of top-scan-1, with the slice views of slice-place-1. The hook
before the tree takes the 16 SRAM clock pins off ``clk_core``, and the hook
after it hangs each on the leaf of its nearest register, reads the
constraints again with the tree built, and repairs setup and hold at SS and
FF. The slices stay on the tree as sinks.

The tree builder's summary of the three trees:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency (ps)
     - Skew (ps)
     - Largest edge at a sink (ps)
     - Wire (um)
   * - ``clk_core``
     - 1,060 to 1,198
     - 137.6
     - 2,513 (``clknet_leaf_3_clk_core``)
     - 31,825
   * - ``clk_fabric``
     - 357 to 535
     - 178.1
     - 584
     - 5,775
   * - ``clk_reg``
     - 70.2 to 70.9
     - 0.6
     - 17
     - 104

Two causes show here. The L2 stage flops of ``clk_fabric``
sit in the channel regions, and both the tree builder and the legalizer keep
cells that belong to no region out of every region. The tree's buffers
therefore stood outside the 8.9 um channels, up to 100 um from their flops.
The largest ``clk_core`` slews are at the slices' clock pins: the views of
the placed slice have no tree inside, and their ``clk_core`` pin is 1.58 pF
(``capacitance : 1580.4456`` in the slow view). The tree balances every
register against that late and slow pin, which puts ``clk_core`` at about
1.1 ns everywhere.

Hold repair then ran for 30 passes with the worst miss at the slices' ALU
inputs, whose nets run from a top pin straight to the slice pin and are kept
from every repair. It added 2,936 buffers while the worst hold went from
-348 ps to -866 ps, with the rows full where 2,224 hold fixes wanted their
cells, and we stopped it.

Fixes for top-cts-2: the channel regions are lifted while the tree is built
and legalized, and restored afterwards with every buffer and inverter that
serves one channel region alone (``flow/top/keep_regions.tcl``). Hold
repair is held to ten passes while the slice views come from a placed slice.
A trial with BUFx16f and BUFx24 added to the tree's cells gave a clk_core
skew of 416 ps against 178 ps, so the cell list stays as it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
     - Trial, channel regions lifted
   * - clk_core latency, skew (ps)
     - 1,060 to 1,198, 137.6
     - 1,032 to 1,210, 177.3
   * - clk_fabric latency, skew, slew at a register (ps)
     - 357 to 535, 178.1, 584
     - 415 to 419, 4.2, 33.5
   * - Worst hold during repair (ps)
     - -348 to -866 in 30 passes
     - not run

The stage was stopped, so it left no database, no report and no picture.
