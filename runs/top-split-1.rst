top-split-1: store data after its address on the lane broadcast
================================================================

Run ``make top-grt`` on the RTL of commit 73208e0 (the store data split on
the lane broadcast) with the flow of commit af4aa77, in a build of its own.
The slice is the one of top-valid-1, so top-pass-1 is the run to compare
with. top-split-2 adds the lane column rule for the broadcast selects.

The request crossbar was the strip's largest user of wire: each lane sent 13
address bits and 32 store data bits to all 16 banks every cycle. The
broadcast from the second request register now carries 23 wires a lane,
the address with data bits 9:0 and, in the cycle after the lane's own store
round, data bits 31:10 on the same wires (design review, proposal L2 with
the fixes R7 to R11). Each bank registers what the store's second part and
write need, 160 flops more than before.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-pass-1
     - top-split-1
     - top-split-2
   * - Request words, wires across a mean cut
     - 873
     - 585
     - 554
   * - Request words, wire along the strip (um)
     - 356,108
     - 246,648
     - 234,810
   * - Global route overflow (tracks)
     - 2,126,247
     - 403,196
     - 366,678
   * - Overflow on M2, M4, M6
     - 477,716, 533,157, 968,033
     - 75,327, 76,671, 182,766
     - 60,316, 60,812, 167,350
   * - Placed WNS (ps)
     - -1,150.9
     - -1,855.7
     - -1,554.3
   * - WNS after the tree (ps)
     - -994.8
     - -918.0
     - -1,594.1
   * - WNS at global route (ps)
     - -1,551.0
     - -1,525.0
     - -2,830.2
   * - Cell area at global route (um2)
     - 16,204
     - 14,650
     - 13,399

The overflow is the lowest of any run so far, a fifth of top-pass-1's and
half of top-chain-5's, but it is not zero. Timing is as unsteady as before
and no better. The worst paths run from the second request registers to the
return selects of the pairs (``pair_take``), now through the broadcast
selects, along chains of small buffers that the design repair laid every
60 to 90 ps and that the timing repair did not replace::

  -1855.7  u_group_memory.second_address[43]  u_group_memory.u_return.g_pair[0].pair_take[15]

In top-split-1 the selects were free, and the placer could put them among
the banks, so that the 45 register bits ran to them. top-split-2 holds each
lane's selects in its lane column beside the register, which took another
9% off the overflow.

Not run: detailed routing, coverage and mutants of the new RTL in these
builds (the bench, lint and the four-state check pass).
