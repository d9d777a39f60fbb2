top-valid-1: the slice drives its ALU valid bit for the top's load
===================================================================

Run ``make top-place`` on the flow of top-chain-5 with one change to the
slice's constraints: ``alu_op_valid`` carries 70 fF instead of 4 fF.

In top-chain-5 the worst placed path of the top was the slice's valid bit::

  -496.2  u_slice1/alu_op_valid  alu_op_valid[1]

  Fanout    Cap   Slew  Delay   Time   Description
       1   67.3  439.4  665.8  281.5 v u_slice1/alu_op_valid (cavy_slice)
       1   45.4   54.5  400.9  682.5 v rebuffer40225/Y (BUFx12f_ASAP7_75t_L)
       1   15.6   51.1  251.6  934.1 v _073744_/Y (AND2x6_ASAP7_75t_SL)

The top clears the bit in reset with a gate in the foot of the nearest
channel. The pin stands in lane 1 of the slice, about 76 um from either
channel, and no row lies nearer, so the slice's pin drives some 150 um of
wire to the gate and back to the port. The slice had been built for a 4 fF
load on every output and drove the bit from a small cell. Because the slices
are identical, no place of the pin is near a channel for all four: slice 0
has a channel on its east side only and slice 3 on its west side only.

With the real load in the slice's constraints, the slice's repair gives the
pin a strong driver. The four bits then meet at the top's placement:

.. list-table::
   :header-rows: 1

   * - Output
     - top-chain-5 (ps)
     - top-valid-1 (ps)
   * - ``alu_op_valid[0]``
     - below -300
     - +144.6
   * - ``alu_op_valid[1]``
     - -496.2
     - +159.0
   * - ``alu_op_valid[2]``
     - -359.4
     - +88.4
   * - ``alu_op_valid[3]``
     - -361.2
     - +131.4

The slice's netlist changed with its constraints, and with it the timing
view that the top's synthesis reads, so the top's netlist changed too
(71,721 cells against 71,569). The placement then went another way, and its
worst paths are far worse than in top-chain-5, none of them near the valid
bits::

  -1150.9  u_group_memory.u_return.row_request  u_sequencer.u_gm_queue.head_wait[10]
  -1033.7  u_sequencer.u_gm_queue.read_pointer[0]  u_sequencer.u_gm_queue.head_wait[5]
   -994.1  u_group_memory.second_address[36]  u_group_memory.u_banks.u_bank6.u_macro/addr_in[5]

So a change of the top's netlist by 0.2% moves its worst slack by 650 ps.
The placement of the strip is not stable under small changes, and a single
run says little about a change elsewhere in the top.

Not run: the clock tree and global route of this placement, and the
slice's sign-off with the new driver.
