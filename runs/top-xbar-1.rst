top-xbar-1: the crossbar gates held beside their SRAM pair
============================================================

Run ``make top-grt`` on commit 06de606 with a scratch change of
``flow/top/regions.tcl`` and ``flow/top/plan.tcl`` (not committed), in
``build/cavy_rf``. In top-int-1 the SRAM outputs and the partial words of
the return crossbar crossed the strip 1,463 times at a mean cut, and the
request crossbar 1,245 times, where the specification's crossbars need 512
and 752. We wanted to know whether holding the crossbar gates beside their
banks would bring the layout near those counts.

The change put into each SRAM pair's pin channel, widened from 6.0 to
11.88 um:

- each bank's store data registers (``g_merge``) with the gates that feed
  them alone, six levels back, and the same six levels behind every SRAM
  input (the rest of the row select);
- the return crossbar gates that only this pair's SRAM outputs feed, four
  levels up from the SRAM outputs.

A first try put these cells into regions in the gaps between the pairs
instead, and stopped in detailed placement, 28,826 sites short, since the
regions kept every other cell out of the gaps. The gaps would also have
taken each SRAM's outputs across the SRAM to the gates.

The request crossbar came closer to the specification, the return crossbar
moved away from it, and timing broke down::

  group                                  nets   cuts (top-int-1)
  gm_sram -> gm_return_data             18335   1672 (1463)
  gm_second_request -> gm_store_data    15627   1010 (1245)

  layer    capacity      usage    use%  overflow
  M2        7391000    7658603  103.6%    456048
  M4        5940000    6288674  105.9%    510245
  M6        4455000    3093673   69.4%    600501
  total_overflow 1746359

The return gates that one pair feeds are only the first levels of each
lane's OR tree. Synthesis builds the upper levels as a balanced tree over
the eight banks of a side, and those gates take words from three or four
pairs at once, so the placer put them between the pairs and the lanes.
Every pair's partial word then crosses the strip on its own, with chains of
five to seven slew buffers at each level. The worst path, from
``u_return.read_select[0]`` to ``u_return.g_lane[0].data[44]``, took
2,691 ps against 740.

That one path also stopped the timing repair after placement. At -2.0 ns
the repair judged the clock out of reach, took no step, and left the whole
top in its first cells: 2.3% SLVT cells against 10.8% in top-int-1, and
scoreboard paths at -1.9 ns that top-int-1 had repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-int-1
     - top-xbar-1
   * - Placed WNS (ps)
     - -893.2
     - -2,033.0
   * - WNS at global route (ps)
     - -1,365.0
     - -4,365.2
   * - Return crossbar, wires across a mean cut
     - 1,463
     - 1,672
   * - Request crossbar, wires across a mean cut
     - 1,245
     - 1,010
   * - Global route overflow (tracks)
     - 1,822,207
     - 1,746,359
   * - Buffers after placement
     - 26,542
     - 32,561

So the request side gains from store data selects beside the banks, and the
return side needs a structure that synthesis keeps: each lane's word
gathered along the pairs, one pair at a time, toward the lane, so that only
one 32-bit word per lane crosses any cut. That is an RTL change of the
return crossbar with the same cycles, and the pair's link of the chain must
stay a module of its own, or synthesis balances it into a tree again. The
scratch change was taken back.

Not run: the tree, detailed routing and any repair on this database; the
placement with only the request side of the change.
