slice-grt-3: ALU pins between the SRAM columns and lane bands above them
=========================================================================

Run ``make -f flow/slice.mk slice-grt`` on commit 099e2f1 with two changes,
aimed at the two causes of slice-grt-1's overflow: lanes 0 and 3 placed 130
to 200 um from their pins, which lay under the SRAM columns, and their
wires turning past the columns' inner corners. Synthesis ran again only
for the changed settings file (68,106 cells, 57.0% outline). Databases:
``build/cavy_slice_runs/grt-3/{place,cts,grt}``.

1. The ALU-edge pins of the four lanes now lie between the columns' inner
   edges less the 2.16 um halo, 19.96 to 114.82 um, each lane's 512 pins
   centred in its quarter of that span (23.7 um), still on every second M3
   and M5 track and in the same order (``scripts/gen_alu_edge_pins.py``,
   ``constraints/alu_edge_pins.tsv``).
2. Each lane gets a region right above its pins, from 5.40 um up to the
   halo under the columns (53.19 um), holding its operand and result
   registers, its stage B selects and the first three levels of the operand
   collector, 537 um2 at the slice's uniform density of 47%
   (``flow/slice/place.tcl``). The temporaries stay free. The regions are
   released after global placement, so that later buffers may stand next to
   their registers (``flow/slice/place_release.tcl``).

The bands came out as planned: lanes 0 to 3 stand west to east over their
pins, and no ALU wire passes a column corner. But the temporaries settled
in two rows above the bands, lanes 0 and 2 at y 60 to 150 um and lanes 1
and 3 above them at 150 to 220 um (``place/3_place.png``). Every wire
between a band and its temporaries, about 640 a lane (384 temporary reads,
128 results to the temporaries, 128 bank data), now crosses the zone just
above the bands, and those of lanes 1 and 3 run on through the temporaries
of lanes 0 and 2. The router's estimate at placement was already far
worse than slice-grt-1's: 67% of the die over 100% (49.5%), 139,051 tracks
over 115% (2,643) and 19,512 gcell edges short of tracks (27).

Global route (``grt/reports/grt_overflow.txt``)::

  layer    capacity      usage    use%  overflow gcells_over
  M2        1374228    1213239   88.3%     18917     14689
  M3        1475136    1476968  100.1%     85841     36110
  M4        1104480     984429   89.1%     21624     16455
  M5        1106352    1072524   96.9%     79157     39275

The router finds 71% of the die over what detailed routing can fill, at
worst 807% near (117.4, 63.8) um.

Vertical use of M3 and M5 between the columns, by height
(``grt/reports/grt_gcells.csv``)::

  y (um)    M3     M5
  0-20      81%    80%    lane bands and pins
  20-40     93%    95%
  40-60    110%   112%    top of the bands
  60-100   123%   124%    temporaries of lanes 0 and 2, all band wires
  100-120  113%   115%
  120-160  100%   102%
  160-200  105%   107%    temporaries of lanes 1 and 3

The picture (``grt/5_1_grt_congestion.png``) is red to magenta across the
whole span from y 55 to 120 um, and the overflow spills over both columns,
where the SRAMs leave the router M2 to M5 at about 130%. The worst gcell,
(117.4, 63.8), is on the east column just above its lowest SRAM, beside the
write buffer entries that the full bands pushed into the corners under the
columns.

After the tree the repair took the slack from -497.7 ps to -86.8 ps, TNS
-4,890 ps, hold +0.9 ps, with 7,782 hold buffers; the worst end is
``scan_en`` to a clock gate of the write buffer in those corners. Latency
is 452 to 468 ps, skew 16 ps. After global route the worst paths are inside
lane 1's band, from its delayed result registers to its operand registers
(-338.5 ps, slews of 230 to 300 ps on 13 to 20 fF: routes detoured around
the overflow), then write data into the SRAMs and lane 3's temporary reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-grt-1
     - slice-grt-3
   * - WNS at placement (ps, ideal clocks)
     - +34.5
     - +8.7
   * - WNS after the tree (ps)
     - -20.1
     - -86.8
   * - TNS after the tree (ps)
     - -227.2
     - -4,890
   * - Hold after the tree (ps)
     - +7.7
     - +0.9
   * - WNS at global route (ps)
     - -522.2
     - -338.5
   * - TNS at global route (ps)
     - -294,764
     - -831,627
   * - Hold at global route (ps, SS / FF)
     - -59.5 / -78.5
     - +9.5 / -10.8
   * - Overflow M2 / M3 / M4 / M5
     - 1,867 / 24,547 / 2,891 / 22,915
     - 18,917 / 85,841 / 21,624 / 79,157
   * - Overflow in all
     - 52,220
     - 205,539
   * - Cells after the tree (without taps)
     - 90,558
     - 94,204
   * - Utilization after the tree
     - 63.3%
     - 64.3%

The overflow is four times that of slice-grt-1. Moving the pins and the
bands only moved the long wires: in slice-grt-1 the 1,024 ALU wires of
lanes 0 and 3 came down the column edges; here about 2,560 wires between
the bands and the temporaries cross the band tops, half of them through
another lane's temporaries. Each lane's data narrows to 384 bits only at
its temporary read and operand registers, so wherever the lane is cut, that
many wires cross the cut, and in a two-by-two layout two lanes must cross
the other two.

Next run: keep the pins and the released regions, and give each lane its
whole quarter of the span from the pins to the north band, with the
temporaries stacked right above its band, so that no lane's wires cross
another lane. Traced back from the registers through their logic cones,
each lane is about 2,550 um2 of cells before buffering, half of a 23.7 x
215 um column. The rest is 1,030 um2: the write buffer 429, logic that
feeds only ports and SRAM inputs 336, bank data registers 192 and command
register 76. With port buffers it has to fit the corners under the columns
and the strip under the bands, about 2,400 um2, so it too runs near the
placer's 54% target, and the write buffer's wires to the SRAM write pins
would climb the inner column edges. If that edge overflows in turn, no
floorplan within the 57% outline separates the lanes further; the change
is then in the RTL, fewer temporaries a context or fewer read ports a lane,
since the read multiplexers are most of each lane. The layer adjustment of
0.25 is not the cause: the tight zones ask for 20 to 25% more than the
tracks there. Not run: incremental repair at global route, detailed
routing.

The change set was not kept: the floorplan scripts and pin table of the
repository are still those of slice-grt-1.
