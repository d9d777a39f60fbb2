top-fp-3: SRAM pin channels of 6 um instead of 10
==================================================

In top-grt-3 the bank regions held about 26 um\ :sup:`2` of cells in each
pin channel of 329 um\ :sup:`2`, while the crossbar gates crowded into the
3.2 um of band above the lane columns and into the gaps between the SRAM
pairs. This run tests whether pin channels of 6 um, which give every gap
between pairs 4 um more of free rows (about 1,300 um\ :sup:`2` in all), let
those gates stand nearer their banks. The strip is full enough that one run
can move by a fifth either way (top-grt-3), so the change was run twice,
each time beside a run with 10 um channels and the same flow otherwise:

- ``build/cavy_rf_runs/grt-6`` (scratch tree): the flow of top-grt-3 with
  the notch beside the last SRAM still blocked, against grt-4;
- ``build/cavy_rf_runs/grt-8`` (scratch tree): the flow as it stands, with
  the notch freed, against grt-7.

Both with the RTL of aa59c25 and the routed slice's views, ``pair_channel``
at 6.0 um in ``flow/top/plan.tcl``.

::

    bank_pair0       290 cells    23.3 um2 in   161.3 um2 =   14%
    lane_column0    4477 cells   874.3 um2 in  1027.7 um2 =   85%
    total_overflow 797780     (grt-6)
    total_overflow 765303     (grt-8)
    check_floorplan: 9 passed, 0 failed     (grt-8)

The overflow fell by 30% and 45%, on every layer, and the wires across a
cut of the strip from 3,492 to 2,723 and from 3,786 to 2,832. The placed
slack went both ways. In grt-6 it fell to -1,080 ps on the return side's
control (``read_valid`` to ``collected`` and to the return registers'
clock gates) and the register window to the grants, which the placer
spread over the strip; the lane columns put the return registers of all 16
lanes across the die, so their control spans it too. In grt-8 the worst
placed path was the ``l2_out`` clear at -345 ps, as with the floorplan of
aa59c25, and the store data paths that led grt-7 at -545 ps were no longer
worst. The 6 um channel is taken, and ``build/cavy_rf`` was rebuilt with it
(the same figures as grt-8).

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-4 (10 um)
     - grt-6 (6 um)
     - grt-7 (10 um)
     - grt-8 (6 um)
   * - Overflow (tracks)
     - 1,147,028
     - 797,780
     - 1,385,866
     - 765,303
   * - Return and request crossbar wires across a cut
     - 1,181 and 1,012
     - 918 and 749
     - 1,238 and 1,117
     - 953 and 801
   * - WNS, TNS placed (ps, ns)
     - -463.8, -490.6
     - -1,079.6, -1,952
     - -545.1, -670.3
     - -345.4, -250.6
   * - WNS, TNS at global route (ps, ns)
     - -1,236.8, -2,311
     - -2,022.7, -5,670
     - -1,550.8, -2,676
     - -1,216.9, -1,878
   * - Worst hold at global route, SS and FF (ps)
     - -309.3, -235.9
     - -379.9, -299.3
     - -350.4, -219.8
     - -368.1, -267.0
   * - Cell area at global route (um2)
     - 14,946
     - 13,689
     - 15,202
     - 15,566

Not run: detailed route, which refuses to start while the global route
overflows.
