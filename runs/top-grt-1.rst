top-grt-1: global route of the top, 1.17 million tracks of overflow
===================================================================

We ran ``make -o slice-views -o top-synth top-grt NUM_CORES=4`` on the clock
tree of top-cts-2, with signal routes on M2 to M7, clock routes on M4 to M7,
a capacity reduction of 0.25 on every layer, 30 rounds against congestion and
no repair after the route. The first routes overflowed by 1,694,117 tracks,
and the rounds brought that down to 1,163,596, with the tightest gcell at
(238.3, 267.9) um asking for 671% of what detailed routing can fill and
22.4% of the die over 100%. Our report sums the gcells::

    layer    capacity      usage    use%  overflow gcells_over
    M2        7276320    7372061  101.3%    321246     64427
    M6        4385632    3373601   76.9%    414083     85381
    total_overflow 1166126

.. list-table:: Overflow by layer (``build/cavy_rf/grt/reports/grt_overflow.txt``)
   :header-rows: 1

   * - Layer
     - Use
     - Overflow (tracks)
     - Gcells over
   * - M2
     - 101.3%
     - 321,246
     - 64,427
   * - M3
     - 96.6%
     - 24,859
     - 15,867
   * - M4
     - 101.9%
     - 291,245
     - 64,410
   * - M5
     - 95.6%
     - 31,554
     - 22,444
   * - M6
     - 76.9%
     - 414,083
     - 85,381
   * - M7
     - 56.7%
     - 83,139
     - 43,440

The slices block M1 to M5 and count as full there, so the use of M2 to M5
is that of the strip and the channels. The overflow lies in the strip east of
the sequencer's room, around and between the SRAM pairs, and in the band of
lane request registers just above the slices
(``build/cavy_rf/grt/5_1_grt_congestion.png``). The 22% of the die that is
over its capacity is nearly the whole strip, and M6 over the slices stays
little used, so the demand comes from the nets between the strip's own cells
and the SRAM pins: the request and return crossbars of the group memory and
the export buffer, which the RTL spreads over the whole strip. The
placement's routability estimate had said as much (648% at the worst
gcell).

No routing setting can close an overflow of this size, which is about a
sixth of all the routing capacity of the strip. It needs less wire in the
strip (the RTL changes that move the crossbars' work into registers beside
the banks, see top-place-1) or a taller strip. So ``make top-route`` refuses
to start::

    top-route: global route overflows (total_overflow 1166126), see /work/main/build/cavy_rf/grt/reports

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-2
     - top-grt-1
   * - WNS (ps)
     - -1,863.4 (SS, placement wires)
     - -1,953.0 (both corners, global routes)
   * - TNS (ns)
     - -2,315
     - -3,404
   * - Worst hold, SS and FF (ps)
     - -396.9 (SS)
     - -355.5 and -287.7
   * - Overflow (tracks)
     -
     - 1,166,126
   * - Cells (cell area, um2)
     - 100,131 (15,015)
     - 100,131 (15,015)

Detailed routing, filler cells, the final database and its GDS were not run,
and so neither was the sign-off of slack and electrical rules on a routed
layout.
