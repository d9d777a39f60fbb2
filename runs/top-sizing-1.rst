top-sizing-1: the top's weak cells sized by script after placement
===================================================================

The build host was replaced, so the design was built again from a clean
checkout of 254dfff (top-rebuild-1). Every stage came out as in top-grid-3:
placed setup -1,030.7 ps and -2,072 ns, -1,146.4 ps after the tree, 297,473
tracks of global-route overflow. The slice passed its whole sign-off again
on the rebuilt GDS (SIGNOFF PASS, setup +5.3 ps, hold +2.5 ps), and the
top's whole sign-off ran on this database (top-signoff-3, below).

What the placed paths showed
----------------------------

6,848 endpoints missed at placement. Grouped by start and end register, the
misses were not a few long paths but a whole spread from -1,031 to -100 ps,
and setup repair took no step against them::

  RSZ-9943 Work on ends within reach took +0.12 % of area: 6217 endpoints miss
  RSZ-9933 ... At this slack 1 % of the period is worth 21.8 % of area.

Raising the repair's price of a period from 30 to 100 (variant a) changed
nothing: -1,203 ps and -2,125 ns, the repair judging that no step paid.
Reading the paths cell by cell gave four kinds of weak cells:

* The broadcast chain buffers (BUFx4, RVT) drove their pair's loads and the
  next link, 95 ps a link, 760 ps from lane 0 to pair 7.
* Each return chain link was the smallest RVT gate (OR3x1), 122 ps a link
  over 56 um of wire.
* The slew repair strung BUFx2 and BUFx3 along long nets about 50 um apart,
  1.8 ps/um against 0.33 for a well buffered wire (the command word to slice
  3, the lanes' addresses into the grant's comparators).
* The grant decode of each bank stood in no region, and some of its gates
  sat 200 um from the bank, fed by buffer trees of their own rather than the
  chains.

The fixes were first timed on the placed database without legalizing (swap
only), then built as placement runs:

.. list-table:: Variants, SS, 740 ps (each from the floorplan, four threads)
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS, TNS
     - After the tree
     - Global route overflow, WNS
     - SLVT
   * - top-rebuild-1
     - 254dfff
     - -1,030.7 ps, -2,072 ns
     - -1,146.4 ps
     - 297,473, -1,879.9 ps
     - 0.9%
   * - a
     - repair price 100
     - -1,203.0, -2,125 ns
     - not run
     - not run
     - 
   * - b
     - grant decodes in the pair channels, chain trunk BUFx6f with a branch
       buffer at each pair, return links double-strength LVT
     - -821.8, -1,676 ns
     - not run
     - not run
     - 0.9%
   * - c
     - b, and buffers on nets of 30 um or more made BUFx6f LVT
     - -509.7, -890 ns
     - -650.8 ps
     - 336,878, -1,114.2 ps
     - 0.9%
   * - d
     - c, and late RVT gates made LVT
     - -281.8, -346 ns
     - -824.9 ps (a tree with 877 ps of skew)
     - stopped
     - 3.0%
   * - e
     - d, late flops LVT, gates 100 ps late SLVT
     - -288.5, -251 ns
     - not run
     - not run
     - 23.4%
   * - f
     - e without the branch buffers
     - -277.5, -269 ns
     - -671.6 ps
     - 244,798, -978.3 ps
     - 22.5%
   * - g
     - f with SLVT held to the latest 6% of the cells (95e02c2)
     - -277.6, -314 ns
     - -626.1 ps, hold -72.6
     - 245,318, -1,070.9 ps
     - 6.9%

The branch buffers gained nothing in the swap-only timing and added 2,920
cells below the pin channels, where the overflow is worst, so they went
(f). Variant e put a quarter of the cells in SLVT, too near the limit of 25%
for the stages still to come, so g caps SLVT at 6% of the cells, the latest
first. Variant g is what landed: placed slack -277.6 ps, a quarter of the
miss before, and 18% less overflow. The worst groups left are the request
crossbar into the bank merge registers (-193 ps, 785 ends), the return
chains of lanes 0 to 7 (eight links across the strip, -218 ps), and the
sequencer's queues, which spill east of the first 120 um (-200 ps). After
the tree the top's clock skew is 420 to 460 ps between the slices' pins and
the farthest flops, which the tree stage does not balance (d showed 877 ps);
that is the next item.

Variant g was taken to global route only. No detailed route, final stage or
sign-off ran on 95e02c2; the sign-off figures in ``signoff/pending`` are
those of 254dfff (top-signoff-3).

top-signoff-3: the whole sign-off of 254dfff
--------------------------------------------

``signoff run -j 8 signoff/cavy_rf.toml`` on the rebuilt database of 254dfff
ran to its end in 82 minutes::

  SIGNOFF FAIL cavy_rf (not signed off): 20 passed; failed: levels, record;
  open: routing, ir, drc, lvs, parasitics, slack, clocks, electrical

``levels`` failed only because its pending row was no longer needed (the
slice was signed off again on this GDS), and the row is removed. ``record``
failed because ``runs/signoff.csv`` holds the figures of top-release-1 and
this run was not made with ``--record``; it stays listed. Figures of the open
items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -1,657.6 ps at SS, 7,574 of 33,137 endpoints; hold -187.9 ps
       at SS on scan inputs; ``disp_ready`` -371.4 ps
   * - clocks
     - port skew 67.9 ps (37 allowed) at 820 of 1,434 port registers; clock
       slew 88.6 ps at TT at 69 pins
   * - ir
     - 6.07% on VDD and 7.31% on VSS (2% allowed), over slices 0 and 3
   * - electrical
     - slew over its limit at 5,906 pins, the worst on the scan enable tree
   * - lvs, routing, drc
     - 453 shorts; 43 of 47 rule items; 10 of 13 deck rules, all from the
       overflowed first-pass route

The drop reads higher than the ``grid,ir`` run of top-grid-3 (3.43% and
4.19% in the strip) and lies over the slices; the cause was not looked into
in this session.
