top-place-2: resets, store data and rounds pipelined in the RTL
================================================================

Run ``make top-place`` on commit 1642757 with the RTL changes of this record
in the working tree (not committed when it ran), the slice views of
slice-place-1 and the flow unchanged. Before it we placed 1642757 itself
again and got -737.6 ps, the figure of top-place-1.

Each failing group of top-place-1 was a net or a cone that spans the die or
the group memory strip in one cycle. The changes:

- The core reset is repeated by registers loaded from the synchronizer's
  first stage, one for the sequencer and core registers, one for the group
  memory and one for each slice, so no net from the pin or from the west
  synchronizer fans out across the die. The test bypass now sits in front of
  these registers, so ``rst_core_n`` ends at a few register inputs.
- ``alu_op_valid`` is cleared by a register beside each slice's gate, loaded
  one edge ahead with the same cycles as before.
- The group memory's second request register leaves the band above the
  slices and stands in the strip. A round is registered as a 16-bit lane
  mask, and each bank decodes its own lanes from it in the SRAM cycle, so the
  grant cone no longer ends at 256 registers beside the banks. The hold of
  the return side is applied to the round's result instead of the lane
  priority.
- A store's lane data is selected into a store data register beside each
  bank in the cycle between the grant and the write, and the dword
  comparisons for "highest lane wins" (120 full-address compares from the
  first register) are gone. The highest lane is taken by priority at the
  store data select.
- The accept stage plans a bundle's first-cycle reads behind its input
  register, and the export select has a copy for each slice's part of the
  buffer.
- The second L2 stage is cleared from the fabric synchronizer's first stage,
  so that ``l2_out`` needs a gate only in test mode.

Results::

    -692.5  u_group_memory.u_return.hold -> u_group_memory.u_return.hold
    -677.6  u_group_memory.u_return.hold -> u_group_memory.u_grant.second_busy
    -395.1  u_bank12 rd_out -> u_group_memory.u_return.g_lane[14].data
    -376.2  u_group_memory.second_address -> u_group_memory.u_banks.g_bank[1].data
    -148.7  u_reset_sync_fabric.stage1 -> u_l2_stage2.data_out[129]

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1 (1642757)
     - top-place-2
   * - WNS (ps)
     - -737.6
     - -692.5
   * - TNS (ns)
     - -709.6
     - -290.1
   * - Worst hold, ideal clocks (ps)
     - +21.7
     - +17.4
   * - Cells, with buffers
     - 96,213
     - 92,168
   * - Buffers
     - 32,066
     - 25,414
   * - Flops
     - 12,914
     - 13,173
   * - SLVT share
     - 9.7%
     - 18.7%

The reset paths, the ALU valid gate, the store write data and the dispatch
decode left the list. The hold flag, now at the end of the round logic,
became the worst: one register drove the grants, the return registers' gates
and, through the row request, the sequencer's write merge and the slices'
command word, and the repair strung 29 buffers along that net, so even its
own loop missed by 692 ps. The stage 2 clear from the synchronizer at the
west edge missed by 149 ps over 576 loads. Both are fixed in top-place-3.

Not run: clock tree, routing, hold at FF, scan stitching of the top and the
slice, which was not rebuilt. The bench passed (11 of 11) before the run.
