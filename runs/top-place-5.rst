top-place-5: bank output registers with a bypass of the last round (dropped)
============================================================================

Two runs of ``make -o slice-views top-place NUM_CORES=4`` on e94f9d4 with
uncommitted RTL changes, the slice views of slice-place-1 and the flow
unchanged. They tried the return path of the group memory with a register at
each bank's output. The scheme works but gave the crossbar less time than
the return registers of top-place-4, so it was dropped for the one in
top-place-6.

The load path has no cycle to spare, so the register at the SRAM output
takes the place of the return register's cycle. The lanes of a load's last
round then pass by their return registers into the slices' write
registers in the cycle after the output registers load, which keeps the load
at 9 cycles. The return registers load in the same cycle, in case the
sequencer refuses the row, and hold and replay stay where they were, because
only the data moves a cycle later.

top-place-5a
------------

Changes against top-place-4:

- A 64-bit output register behind a clock gate at each bank, loaded one
  edge after a load's access.
- The return crossbar from these registers, and the bypass of the last
  round. A window read completes a cycle later, from the return register of
  lane 0.
- The grants: whether a word moves to the second register is registered a
  cycle ahead, in a copy for the grant logic and one for each of the two
  clock gates it opens, and each copy meets a copy of the return side's
  hold. ``second_busy`` is gone.

Results::

    -578.5  u_return.landing_select[67] -> u_slice3/wr_data      (128 ends)
    -508.2  reset_fabric_east_q[6] -> l2_out                      (475 ends)
    -421.6  u_return.landing_select[73] -> u_return.g_lane[14].data
    -355.7  u_return.landing_select[4] -> u_core_regs.core_rdata
    -317.9  reset_memory_q -> u_grant.ready_second

Each lane's five-bit select fans out to all 32 dwords across the strip, so
it became the start of the worst paths. The window read went through the
bypass multiplexer as well, though it only reads the return register. The
L2 gates missed by 508 ps on the RTL of top-place-4. The copies of the
transfer decision for the clock gates took their reset from the far end of
the group memory's reset net.

top-place-5b
------------

Changes against top-place-5a:

- Each bank keeps the lanes it served for two edges, so the select of the
  crossbar starts beside the bank, and each lane takes its half of the
  64-bit word. The window reads the return register of lane 0.
- The copies for the clock gates, and the output gate enables, are not
  reset.
- The store keep is registered with the half that the lane writes, and the
  store data registers are named outside the bank regions, so the placer
  puts them between the second request register and their bank.
- ``l2_out`` is gated by one register of its own, as in top-place-3, and the
  18 copies clear stage 2 only.

Results::

    -574.7  reset_fabric_out_q -> l2_out[85]                      (491 ends)
    -442.9  u_banks.g_output[15].data[49] -> u_slice3/wr_data
    -252.6  u_banks.g_output[15].data[62] -> u_return.g_lane[12].data
    -248.3  u_grant.round_lanes[6] -> u_banks.g_merge[0].data
    -209.9  u_grant.write_wait[0] -> u_grant.ready

The store data select improved from -321 ps to -248 ps. The single
``l2_out`` register drove its test bypass gate and a BUFx12 at the top of
channel 2, and that buffer drove 85 output gates down 187 um of channel, 712
ps. The bypass path from bank 15's output register to slice 3 runs 990 um
for a distance of 19 um, because each lane's OR tree over 16 banks is placed
around the middle of the strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-5a
     - top-place-5b
   * - WNS (ps)
     - -376.3
     - -578.5
     - -574.7
   * - TNS (ns)
     - -291.2
     - -515.9
     - -364.2
   * - Worst hold, ideal clocks (ps)
     - +21.7
     - +21.7
     - +15.4
   * - Cells, with buffers
     - 92,501
     - 96,130
     - 93,923
   * - Buffers
     - 25,678
     - 26,035
     - 23,912
   * - Flops
     - 13,269
     - 14,411
     - 14,813
   * - SLVT share
     - 8.2%
     - 9.5%
     - 8.3%

The bypass path ends at the slice's write register, whose setup at the pin
is 114 ps, after three multiplexers (half, bypass and texture beat). Its
crossbar has little more time than the crossbar into a return register has
after the SRAM's 240 ps access. At 330 ps/mm along the same routes the
bypass paths of 5b would pass by 68 ps or more and the return registers of
top-place-4 by 34 ps or more. So with good repeaters the scheme would gain
some 35 ps for 1,536 more flops (1,024 in the output registers and 512 for
the lane masks), and with the repairs as they are it lost 127 ps against
top-place-4. It was dropped.

Not run: clock tree, routing, hold at FF and scan stitching.
