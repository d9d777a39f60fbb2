top-place-3: the hold flag replicated, the store keep registered
================================================================

Run ``make top-place`` on the tree of top-place-2 with these RTL changes
(working tree on 1642757, not committed when it ran):

- The return side's hold flag has two copies with the same input, one in the
  grants and one that raises the row request to the sequencer, so each copy
  drives only the logic beside it.
- Which lanes of a store are kept ("highest lane wins") is worked out from
  the registered lane comparisons in the cycle after the word reaches the
  second register, and registered. The store data select is then one AND-OR
  for each half, without a priority chain. The register is ready no later
  than the store's first round, which comes one cycle after that.
- The return crossbar is written as one AND for each lane and dword and an
  OR along the strip, so an SRAM output drives only gates that can stand
  beside it.
- The texture beat select and the export component select have a copy for
  each lane rather than each slice (32 loads each).
- The dispatch ready is worked out for every destination count from
  registers, and the arriving word only picks its count and queue.

Results::

    -445.0  u_group_memory.u_grant.first_valid -> u_group_memory.u_grant.second_busy
    -356.4  u_bank13 rd_out -> u_group_memory.u_return.g_lane[14].data
    -327.9  exp_ready -> u_sequencer.u_export.beat_component[61]
    -302.9  u_group_memory.second_address -> u_group_memory.u_banks.g_bank[0].data
    -260.6  u_reset_sync_fabric.stage1 -> u_l2_stage2.data_out[201]
    -214.7  tex_valid -> u_sequencer.u_texture.beat_select[15]

.. list-table:: Worst slack of the groups of top-place-1 (ps)
   :header-rows: 1

   * - Group
     - top-place-1
     - top-place-3
   * - core reset to ``alu_op_valid``
     - -737.6
     - +72.4 (slice pin to port)
   * - hold to grants (now round and pending)
     - -576.2
     - -185.6 (from ``first_valid``)
   * - lane requests to SRAM write data
     - -539.6
     - +215.5 (to ``wd_in``); -302.9 to the store data register
   * - fabric reset to ``l2_out``
     - -521.8
     - +199.3; -260.6 to the stage 2 clear
   * - SRAM outputs to return registers
     - -451.9
     - -356.4
   * - ``rst_core_n`` through the test bypass
     - -387.3
     - +27.5
   * - ``tex_valid`` to its first registers
     - -373.7
     - -214.7
   * - export beat select
     - -359.8
     - -87.1, and -327.9 from ``exp_ready``
   * - ``disp_clause`` to the accept stage
     - -349.5
     - -45.4

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
     - top-place-3
   * - WNS (ps)
     - -737.6
     - -692.5
     - -445.0
   * - TNS (ns)
     - -709.6
     - -290.1
     - -206.1
   * - Worst hold, ideal clocks (ps)
     - +21.7
     - +17.4
     - +21.7
   * - Cells, with buffers
     - 96,213
     - 92,168
     - 92,230
   * - Buffers
     - 32,066
     - 25,414
     - 25,468
   * - SLVT share
     - 9.7%
     - 18.7%
     - 16.4%

The new worst path runs from the first request register's valid bit through
the transfer decision and the pending lanes to ``second_busy``. The logic is
seven gates, but the placer spreads the grant registers over the strip by
their loads (the second register's clock gate, the pair comparisons, the
round), and the repair strings 23 buffers along the way. The SRAM outputs
still reach the return registers through about a dozen buffers even over
60 um, since each output bit feeds all 16 lanes. The per-lane export copies
moved the miss onto the ``exp_ready`` pin, which is at the sequencer's end of
the north edge.

Two changes followed, which were not placed before this record was written:
the stage 2 clear and the ``l2_out`` gates take 18 copies of the fabric reset
beside them, one for each 32 bits, and the export component copies load
through a clock gate whose enable is the only load of ``exp_ready``. Both
pass the bench (11 of 11).

Not run: clock tree, routing, hold at FF and scan stitching; the slice was
not rebuilt.
