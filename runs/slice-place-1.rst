slice-place-1: the slice placed at 740 ps
=========================================

Run ``make slice-place`` at commit 52d07c7, ``TEMPS_PER_CONTEXT`` = 5. The
netlist from synthesis holds 68,098 cells with 12,672 flops and 277 clock
gates. The outline is 134.784 x 224.64 um at 57.0% starting utilization,
derived in the implementation notes (Cavy-RF implementation, "Outline").

The first placements missed timing by 52.5 ps. The worst endpoints were the
scan enable pins of lane 0's operand registers, 250 um and nine buffers from
the ``scan_en`` port, then ``alu_result`` into lane 3's result register and
lane 0's operands out to ``alu_operand``: the placer had put lanes 0 and 3
north of lanes 1 and 2, up to 200 um from their pins. Without a band for the
command and write registers, ``wr_data`` paths were 87 ps short.

We held the write and command registers in a 3.24 um band along the north
edge, priced wire in synthesis (``wire_price 0.5``, 18% more cells but
tracks over capacity down from 21,860 to 3,391) and added a setup repair
after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ps)
     - -52.5
     - +34.5
   * - TNS (ps)
     - -122.6
     - 0
   * - Placed cells (without taps)
     -
     - 82,165
   * - Placed utilization
     -
     - 60.4%
   * - SLVT share
     -
     - 6.2%

After the repair the ten worst endpoints are all ``scan_en`` to the SE pins,
at +34.5 ps. Hold with ideal clocks is -9.7 ps on scan hops where one flop's
QN drives the next SI directly, left for the clock tree stage.

The global router's estimate at placement is the open risk: 75% of M2 to M5
is used, M3 88%, and about half of the die is over 100%, always worst at the
inner edges of the SRAM columns. A lane-column layout with regions and a
4 um soft keep-out at the SRAM pins were tried and were worse. Clock tree,
routing and a whole sign-off run were not run.
