top-narrow-1: narrower crossbars and placement without routability spreading
==============================================================================

Two trials on commit 38a68d1 (the RTL and flow of top-split-4), each a full
``make top-grt`` in a scratch worktree with its own build, to see what the
next architecture change would buy before it is proposed for review.

The first trial halves the crossbars. The scratch RTL keeps only the low 16
bits of every return chain (``cavy_gm_return_pair``), which is what a
return in two beats would leave on the wires, and in a second run also only
12 of the 23 wires of each lane's broadcast (``cavy_group_memory``). Both
netlists are functionally wrong and served only to count wires. The second
trial turns off the placer's routability mode (``GPL_ROUTABILITY_DRIVEN =
0``), which inflates cells in crowded places and then spreads them, on the
committed RTL and on the RTL with both halvings.

.. list-table:: Global route of each trial (all at 740 ps, SS)
   :header-rows: 1

   * - Run
     - RTL
     - Routability mode
     - Strip (um)
     - Cell area at global route (um\ :sup:`2`)
     - Placed WNS (ps)
     - Overflow (tracks)
     - Horizontal use of the strip
   * - top-split-4
     - committed
     - on
     - 59.40
     - 13,381
     - -1,554.3
     - 398,477
     - 3.70 M
   * - E1
     - return 16 bits
     - on
     - 58.32
     - 15,057
     - -1,102.1
     - 1,404,166
     - 4.69 M
   * - E2
     - return 16 bits, broadcast 12 wires
     - on
     - 57.24
     - 12,760
     - -439.4
     - 289,759
     - not kept
   * - E3
     - committed
     - off
     - 59.40
     - 14,375
     - -999.3
     - 590,179
     - 3.92 M
   * - E4
     - return 16 bits, broadcast 12 wires
     - off
     - 57.24
     - 13,361
     - -1,520.1
     - 1,144,471
     - 4.33 M

Horizontal use is the sum of the M2, M4 and M6 usage over the gcells of the
strip, read from the global route's gcell table. The strip is lower in the
narrowed runs because the outline follows from the synthesized area.

The narrowed crossbars gave no steady gain. Their netlists carry 256 and
432 fewer wires across a mean cut, yet their overflow ranged from 0.29 to
1.40 million tracks, and the strip's horizontal use rose by up to 27%.
Between runs the placement changed far more than the netlist. In E1, for
example, 3,760 slew repair buffers stood in the west block of the strip,
against 650 in top-split-4, the cell area grew by 37% from synthesis to
global route (15% in top-split-4), and the strip's crossing groups took
other shapes: the grant group (first request to grant) crossed a mean cut
251 times in E2 against 169. Without routability spreading the placement
was no steadier, and no better.

So the strip's route depends on how the placer and the repairs lay out
its logic more than on the count of crossbar wires, and one run of a
narrowed netlist does not show what the narrowing buys. The architecture
change (a return in two beats) was therefore not proposed, and the flow
keeps the routability mode. The next step is a floorplan that holds the
strip's logic and its repair buffers in place, so that runs of two
netlists can be compared.

Not run: detailed routing, the clock tree's skew check and timing after the
tree of these trials. The scratch RTL and builds are not kept.
