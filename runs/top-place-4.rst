top-place-4: the last two RTL changes placed
==============================================

Run ``make -o slice-views top-place NUM_CORES=4`` on commit e94f9d4, the
tree of top-place-3 with its two unplaced changes: the export component
copies loaded through a clock gate, and stage 2 of the L2 pass-through
cleared by 18 copies of the fabric reset, one for each 32 bits, which also
gate ``l2_out``. The slice views are those of slice-place-1.

The export change did its job: ``exp_ready`` left the list. The L2 change
did not. Each copy reaches its 32 output gates through the test bypass of
the reset pin (``test_mode ? !rst_fabric_n : copy``), and synthesis makes
that one gate for each group. Its other inputs come from the pins on the
west edge, so the placer put all 18 gates at the top of channel 2, and the
copy of bits 0 to 31 at y = 84 um, while its gates and ``l2_out`` pins lie
below y = 14 um::

    -376.3  reset_fabric_east_q[0] -> l2_out[1]          (437 ends, -84.6 ns)
    -321.5  u_group_memory.second_address -> u_banks.g_bank[0].data
    -316.1  u_bank14 rd_out -> u_return.g_lane[15].data
    -262.2  u_grant.lane_keep -> u_banks.g_bank[1].data
    -256.7  op_valid_clear_q[3] -> alu_op_valid[3]
    -242.1  tex_valid -> u_texture.beat_select[14]
    -221.8  u_grant.first_malformed -> u_grant.second_busy
    -198.8  u_return.row_request -> u_slice3/cmd_word

The grant path of top-place-3 (-445 ps) came out at -222 ps with the same
RTL, and the ALU valid gate, which passed by 72 ps there, missed by 257 ps.
Its clear register is loaded from the reset synchronizer and drives one gate
at the foot of channel 2, and with one net on each side the placer left all
four copies beside the synchronizer. Both show how much of each figure is
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-4
   * - WNS (ps)
     - -445.0
     - -376.3
   * - TNS (ns)
     - -206.1
     - -291.2
   * - Worst hold, ideal clocks (ps)
     - +21.7
     - +21.7
   * - Cells, with buffers
     - 92,230
     - 92,501
   * - Buffers
     - 25,468
     - 25,678
   * - Flops
     -
     - 13,269
   * - SLVT share
     - 16.4%
     - 8.2%

Almost every failing path is wire. The report gives for each path its
buffer and wire delay, its length and the delay per millimetre that
well-spaced repeaters reach on M4 to M7 (about 330 ps/mm). On the paths
longer than 300 um the repairs reach 720 to 1,320 ps/mm. At 330 ps/mm along
the same routes, 39 of the 40 failing groups would pass, the return
registers by 34 ps or more, ``g_bank[0].data`` by 169 ps and ``l2_out`` by
124 ps. The one left is the dispatch handshake (``disp_clause`` to
``u_accept.ready``, -155 ps), whose 78 um path is logic.

Not run: clock tree, routing, hold at FF and scan stitching; the slice was
not rebuilt.
