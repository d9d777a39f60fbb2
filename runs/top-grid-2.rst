top-grid-2: feeding the strip
=============================

After top-grid-1 the top's static drop was 6.49% on VDD and 8.12% on VSS,
worst in the strip. The study ran on the routed top of the main build of
top-reset-1's time (an older RTL and placement, which do not matter for the
grid), with its supply wires taken off and each grid variant built on it
again, and the variants were screened with a script of our own that uses
the sign-off run's resistances, instance powers and feed points. That script
gave the sign-off figures exactly on the baseline and on the chosen
variant, both of which went through ``signoff run --only grid,ir``. The
flow's own grid analysis gave 16% and 20% on the same inputs and was not
used.

What the strip hung on:

* VDD had no M8 row over the strip at 229.2 um. The die's 1.6 um strap
  there survives only in the channels, since a strap that wide must keep
  1 um from the slices' halo (edge at 227.88 um); the layout tool dropped
  it with no message, and dropped a 1.6 um strap added there too, while it
  kept 0.4 and 0.8 um ones. So the strip's VDD straps were fed only from
  269.2 um, and the west block was worst.
* VSS had one row in the strip (249.2 um), and no feed point east of
  x = 529.2 um.
* The SRAMs draw 108 of the 143 mW on each rail: the sign-off run gives
  each one 6.78 mW, the 3.78 mW of its Liberty plus the 3 mW that the
  limits file adds (``macro_mw``, "added to each instance").
* The channels' M5 straps had stacks only at the die's rows every 40 um,
  and the M8 bridges crossed them without vias, so the channels stayed
  at 20 to 38 mV whatever the strip got.

.. list-table:: Variants (drop in % of 0.7 V; stacks added in the strip)
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
     - Stacks
     - M6 / M7 tracks crossed
   * - Baseline (sign-off)
     - 6.37
     - 8.43
     - 
     - 
   * - 0.4 um VDD strap at 229.2 um and VSS at 283.52 um
     - 5.16
     - 7.33
     - 212
     - 1,484 / 424
   * - the same at 1.6 um (the VDD strap is dropped)
     - 6.37
     - 6.67
     - 111
     - 2,772 / 222
   * - four 0.4 um M8 straps of each rail over the strip
     - 4.97
     - 5.77
     - 873
     - 6,111 / 1,746
   * - the same, and stacks in the channels
     - 3.32
     - 5.77
     - 873
     - 6,111 / 1,746
   * - the same, and M9 every 4 um (sign-off, taken)
     - 2.92
     - 4.19
     - 873
     - 6,111 / 1,746

On the clock tree database the global router's M6 capacity fell by 0.26%
and its M7 capacity by 0.12% with the chosen grid. The overflow went from
414,926 to 386,630 tracks, within the swing of such runs. M9 carries no
signal, so its denser straps cost no tracks. The grid is in b2bcbc2::

  PASS  grid         7 of 7 items passed, 79 s
  fail drop/VDD: 2.9154 % (at most 2), 20.4 mV at u_group_memory.u_grant.pending[15] (571.617, 285.93)
  fail drop/VSS: 4.1867 % (at most 2), 29.3 mV at clkbuf_leaf_27_clk_core (538.758, 281.88)

Still over the top's 2%: the north-east corner east of the last M5 strap
pair (VDD), and the east 40 um of the strip, which has no VSS feed point
(VSS). Getting VSS under 2% needs a VSS feed east of x = 529.2 um or a
second VSS feed row in the strip, which is the chip grid's to give, or the
SRAMs taken at the 3 mW of the specification rather than 6.78 mW. The new
stacks were not checked by the detailed router's DRC in this study, since
the database's signal wires predate them.

top-grid-3: the whole flow with the new grid
--------------------------------------------

The top was then built again from synthesis to GDS with the grid of
b2bcbc2 and everything else as top-local-1e. Placement sees the new stacks
only through the global router's congestion, which its routability mode
reads, yet the placement came out different enough to move the slack by
500 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-local-1e (2914f9a)
     - top-grid-3 (b2bcbc2)
   * - Placed setup WNS, TNS
     - -524.3 ps, -201 ns
     - -1,030.7 ps, -2,072 ns
   * - Setup WNS after the tree
     - -755.6 ps
     - -1,146.4 ps
   * - Global route overflow, WNS
     - 256,090, -1,314.1 ps
     - 297,473, -1,879.9 ps
   * - Router violations after its first starts
     - 401,884
     - 675,532

The worst paths are the same control paths as in top-local-1e, the load
row's request into the write merge (ten gates) and the window grant to the
grants and the lane request gates (19 buffers, 17 times their distance),
now placed worse. The group memory's request paths stay close. These
control paths swing with the placement. They need a fix of their own, in
the floorplan or the RTL, rather than the grid's straps back out, since the
0.3% of M6 that the stacks take cannot by itself account for the change.
That was reasoned, not measured: no build of b2bcbc2 without the new
straps was made.

On this database ``signoff run --only grid,ir`` gave::

  PASS  grid         7 of 7 items passed, 78 s
  fail drop/VDD: 3.4263 % (at most 2), 24 mV at u_group_memory.u_grant.round_store (571.482, 285.93)
  fail drop/VSS: 4.193 % (at most 2), 29.4 mV at u_group_memory.u_banks.u_bank15.u_macro (560.585, 260.544)

VDD reads higher than in top-grid-2 (2.92%), on a placement with other
cells at the north-east corner; VSS is the same.
