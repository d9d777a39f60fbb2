top-place-6: split return registers, a test gate of its own for l2_out
=======================================================================

Three runs of ``make -o slice-views top-place NUM_CORES=4`` on e94f9d4 with
uncommitted RTL changes, the slice views of slice-place-1 and the flow
unchanged. The RTL of 6c is the one handed on.

Changes against top-place-4, kept from top-place-5:

- The grants register the transfer decision a cycle ahead, in copies for the
  grant logic and the two clock gates, each with its own copy of the hold.
  The copies for the clock gates are not reset.
- The store keep is registered with the half each lane writes, and the store
  data registers are placed freely rather than in the bank regions.

New in 6a:

- No bank output registers. Each lane has two return registers, one loaded
  from banks 0 to 7 and one from banks 8 to 15, with a flag that picks one
  for the row, so the crossbar in the SRAM cycle is an OR over eight banks
  rather than sixteen. The load takes 9 cycles as before, and nothing moves
  in time.
- The 18 copies of the fabric reset load the pin in test mode and gate
  ``l2_out`` directly, and the test bypass clears ``l2_out`` by a net of its
  own. Synthesis still builds one gate for each group from the bypass and
  the copy, but it now hangs on the copy's inverter, which also drives the
  group's 32 stage 2 resets. In test mode stage 2
  now follows the pin one edge later, and ``l2_out`` still at once.

New in 6b:

- Whether a round serves every pending lane, and whether it serves any, is
  worked out straight from the registers: a word is cleared when no pending
  lane waits for a store write and no two pending lanes hit different rows
  of one bank. The transfer decision, ``round_last`` and ``round_valid`` use
  this instead of the lane priority. A simulation of both forms side by side
  over five bench runs found no difference.
- The export component copies are not reset. A capture always loads them
  before the next beat, and the reset reached all 16 copies across the die.

New in 6c:

- The word fields of the second request register load through the clock
  gate of the pair comparisons, so the transfer decision drives 17 fewer
  enables.
- The return side tells the grants whether it replays, in one bit, rather
  than through the 16-bit replay mask.

6a ended without timing repair: the repair reached -218 ps after seven
steps, the eighth (buffering) took it to -2,378 ps, and the tool took the
whole repair back as worse than its start (``RSZ-9930``). Its figures are
those of the unrepaired placement, whose worst path was the transfer
decision through the lane priority (-1,108 ps before repair), which 6b
shortened.

Results of 6b::

    -209.0  reset_fabric_east_q[0] -> l2_out[9]                    (576 ends)
    -188.7  u_bank15 rd_out -> u_return.g_lane[5].data[60]
    -167.9  u_grant.hold -> u_grant.pending
    -162.9  u_return.read_valid -> u_grant.ready
    -108.8  disp_clause[1] -> u_accept.ready
    -103.4  second_data[154] -> u_banks.g_merge[14].data

Results of 6c::

    -278.6  reset_fabric_east_q[3] -> l2_out[106]                  (576 ends)
    -262.5  op_valid_clear_q[3] -> alu_op_valid[3]
    -192.0  u_bank15 rd_out -> u_return.g_lane[0].data[60]
    -172.8  u_grant.round_lanes -> u_banks.g_merge[0].data
    -147.7  u_grant.round_lanes -> u_bank1 addr_in
    -117.9  disp_clause -> u_accept.ready

In 6c no grant path is among the 40 groups of the failing list, whose
last is at -69 ps. Its worst two are the
same RTL as in 6b, and moved by placement alone: the copy of an ``l2_out``
group and the clear register of ``alu_op_valid[3]`` each have one net in
and one net out, and the placer leaves them anywhere on the line between
the reset synchronizer and their gates (group 0 at y = 116 um in 6b, its
pins below 14 um). The east return registers of lanes 0 to 7 are placed
beside their lanes, so the SRAM cycle still carries bank 15's data 450 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - 6a (no repair)
     - 6b
     - 6c
   * - WNS (ps)
     - -376.3
     - -1,089.8
     - -209.0
     - -278.6
   * - TNS (ns)
     - -291.2
     - -1,392.9
     - -105.5
     - -148.6
   * - Worst hold, ideal clocks (ps)
     - +21.7
     - +21.7
     - +16.7
     - +17.6
   * - Cells, with buffers
     - 92,501
     - 92,456
     - 92,245
     - 94,191
   * - Buffers
     - 25,678
     - 25,301
     - 25,236
     - 26,661
   * - Flops
     - 13,269
     - 13,817
     - 13,817
     - 13,817
   * - SLVT share
     - 8.2%
     - 2.5%
     - 7.8%
     - 9.3%

.. list-table:: Worst slack of the groups of top-place-4 (ps)
   :header-rows: 1

   * - Group
     - top-place-4
     - 6b
     - 6c
   * - ``l2_out`` from the fabric reset copies
     - -376.3
     - -209.0
     - -278.6
   * - SRAM outputs to the return registers
     - -316.1
     - -188.7
     - -192.0
   * - store data registers
     - -321.5
     - -103.4
     - -172.8
   * - grant control
     - -221.8
     - -167.9
     - not in the list
   * - ``alu_op_valid``
     - -256.7
     - not in the list
     - -262.5
   * - ``tex_valid`` to the beat select
     - -242.1
     - not in the list
     - not in the list
   * - ``cmd_word`` of slice 3
     - -198.8
     - -67.2
     - -104.7

On the paths over 300 um the repairs reach 720 to 1,060 ps/mm. At 330 ps/mm
along the same routes every group of 6c would pass but three sequencer
paths, which are logic: the dispatch handshake (-57 ps) and the scoreboard's
free count (``u_history.landing`` to ``free_at_least`` and ``free_bound``,
-59 and -50 ps). ``l2_out`` would pass by 112 ps and the return registers
by 88 ps or more.

A fourth run (6d) on the final tree, which differs from 6c only in
comments, repeated the figures of 6c exactly, so the flow is repeatable for
one netlist. The spread between 6b and 6c comes from their small netlist
difference.

Before 6c was handed on, the bench passed (11 of 11; operand rate 100%,
clause latency 6, load latency 9), and so did the four-state check after
reset and the sign-off groups ``lock``, ``design``, ``bench`` and
``mutants``: 26 of 30 and 18 of 20 control mutants caught, with the same
six survivors as before these changes.

Not run: clock tree, routing, hold at FF and scan stitching; the slice was
not rebuilt.
