top-place-1: the top placed at 740 ps with the slices as macros
================================================================

Run ``make top-place`` on the tree of commit b461ca6 (RTL of 75852ea, stage
stamp ``19eea131``), with
the slice views written from slice-place-1. The die is 565.92 x 282.96 um,
the four slices stand along the south edge with 8.928 um channels, and the
north strip of 58.32 um holds the 16 group memory SRAMs in mirrored pairs.
The top's own netlist holds 65,181 cells before placement.

The first placements missed the clock by 1,186 to 2,524 ps. Two causes lay in
the RTL and were fixed there (commit 75852ea): the group memory grants were
one cone from the lane request registers above all four slices through 120
address comparisons and the lane priority chain, and the 576-bit ``l2_out``
gate took the fabric reset from the synchronizer at the west edge. A third
cause lay in the flow: the repair estimated the strip's long nets with the
platform's average wire, which includes the thin low layers, and strung
small buffers about 35 um apart, some 2 ps for each um. The estimate is now
taken on M4 to M7, the layers these nets use (``flow/top/prepare.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - After
   * - WNS (ps)
     - -2,524
     - -738
   * - TNS (ns)
     - -4,071
     - -710
   * - Worst hold, ideal clocks (ps)
     - +21.7
     - +21.7
   * - Cells, with buffers
     -
     - 96,213
   * - Buffers
     -
     - 32,066
   * - SLVT share
     -
     - 9.7%

The worst groups of failing paths after the fixes
(``build/cavy_rf/place/reports/failing.tsv``)::

    -737.6  u_reset_sync_core.stage2 -> alu_op_valid[3]
    -576    u_group_memory.u_return.hold -> u_grant.grant[109]
    -540    u_group_memory.u_lane_request0.second_keep -> u_bank3 wd_in
    -522    reset_fabric_east_q -> l2_out[14]
    -452    bank outputs -> u_group_memory.u_return lane registers
    -387    rst_core_n -> u_grant, through the test bypass merged with the reset
    -374    tex_valid, disp_clause -> their first registers

An earlier placement of the same RTL, before the ports' drivers and the
reset exceptions were settled, read -837 ps with the store merge first.

Every one of these is a net or a cone that spans the strip within one cycle,
so the fixes belong in the RTL. The store data is selected from all 16 lane
request registers and merged into each bank's write data in the write
cycle; it needs a store data register beside each bank, loaded in the cycle
between the grant and the write. The ALU-edge valid gate and the ``l2_out``
gate need a copy of their reset register beside each output group (the
``l2_out`` copy is at the east edge but still drives 576 gates through one
net). The export beat select fans out to 512 registers across the strip,
and the return crossbar runs from the SRAM outputs to lane registers above
the slices. The clock tree, routing, scan stitching of the top's own chains
and hold at FF were not run.

The same flow from a fresh clone of commit 938c286 (``.ci/run``, the tree
before the last comment edits) gave -751 ps, so the figure repeats within
about 2% of the period.
