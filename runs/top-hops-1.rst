top-hops-1: long strip nets led over the slices
===============================================

A trial on the placed database of top-chain-5 (``3_3_place_gp.odb``, after
global placement, before the repairs), with a scratch script that is not part
of the flow: global route alone, with the layer settings of
``flow/top/grt.tcl``, then the overflow of each region. The script is not
kept.

The strip's horizontal tracks are overfilled (M6 at 113% of its tracks in
top-chain-5), while M6 and M7 over the slices, which the top owns, are used
to 30% and 13%. The trial split every net of the strip whose loads lie
above more than one slice at the channels it crosses: a repeater in each
channel, at one height for each net in the northern 160 um of the slices,
drives the loads above the next slice and the next repeater. The run of a
net along the strip should then go over the slices, and only its taps climb
into the strip.

.. list-table:: Global route overflow (tracks), by region
   :header-rows: 1

   * - Nets split
     - Repeaters
     - Strip, horizontal (M2, M4, M6)
     - Over the slices' north, vertical (M7)
     - Channels (M3, M5, M7)
     - Total
   * - none
     - 0
     - 90,136, 87,080, 185,164
     - 9,627
     - 128, 116, 219
     - 456,249
   * - 600 longest, 80 um deep
     - 1,477
     - 91,206, 89,240, 182,965
     - 13,647
     - 1,369, 1,192, 1,680
     - 488,913
   * - 1,200 longest, 120 um deep
     - 2,706
     - 88,207, 85,549, 177,379
     - 16,466
     - 3,531, 2,444, 4,109
     - 494,189
   * - all 4,238
     - 6,018
     - 81,302, 78,485, 157,279
     - 105,520
     - 26,957, 21,332, 24,837
     - 820,336

A second trial gave each slice's share of a split net's loads one tap
buffer at their middle, so that each slice needs only one climb a net:

.. list-table:: Global route overflow (tracks), with tap buffers
   :header-rows: 1

   * - Nets split
     - Repeaters, taps
     - Strip, horizontal (M2, M4, M6)
     - Over the slices' north, vertical (M7)
     - Channels (M3, M5, M7)
     - Total
   * - 1,200 longest, 110 um deep
     - 2,729, 2,649
     - 107,693, 107,107, 198,749
     - 20,675
     - 714, 832, 680
     - 578,186
   * - all 4,234
     - 6,078, 5,883
     - 89,665, 88,925, 167,962
     - 87,487
     - 19,859, 16,604, 18,740
     - 815,151

The strip's overflow lies mostly over the SRAM rows, where only M6 runs
east to west (134% of its tracks without the repeaters), and in the band of
rows below the SRAMs (M2, M4 and M6 at 114 to 125%).

The strip gains little, and every net that leaves it needs a climb down and
one up for each slice it serves. Those climbs run on M7 only, the one
vertical layer over the slices, and they overfill it along the strip's foot
and in the channels long before the strip is relieved. The strip's demand
is not a few long buses but its whole content: the crossbars, whose wires
cross it about 2,100 times at a mean cut, and the local wiring of 96,000
cells in a band 59 um tall.

Not run: placement, the tree and timing with the repeaters, since the
global route alone showed no gain.
