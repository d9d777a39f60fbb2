top-span-1: where the top's global route overflows, by RTL signal group
=======================================================================

top-grt-2 overflowed by 600,274 tracks. To find which nets make that
demand, we read its global route database (``build/cavy_rf/grt/5_1_grt.odb``,
RTL of f66f304) with ``flow/top/net_spans.tcl``, which the grt stage now
runs after every global route. Every register, SRAM, slice pin and port
names a signal group by its RTL name. A gate or buffer takes the group of
the nearest register that drives it and of the nearest register that it
feeds, so a repair buffer on the store data counts as store data. For each
group the script sums the nets' bounding boxes, the route guides that the
router laid on each layer, and how many of the vertical cuts through the
strip (x = 140 to 520 um, every 20 um) each net crosses. The mean of that
count is the number of horizontal wires the group puts across the strip.

The largest groups (``build/cavy_rf/grt/reports/net_spans.txt``)::

    group                                nets  cuts  guides M2/M3/M4/M5/M6/M7 (um)
    gm_second_request -> gm_store_data  16054   758  156279/176587/143832/151779/221351/146816
    gm_sram -> gm_return_data           10205   590  102033/107870/119755/130655/188775/114479
    slice:exp_rd_data -> export          3665   168   30213/42097/29119/36034/79563/82770
    sequencer -> slice:cmd_word          1499   140   14237/15725/19083/16195/65964/62270
    gm_return_data -> slice:wr_data      1479   100   16055/15531/19654/21135/32009/26875
    gm_first_request -> gm_second_req    1574    80   13574/15021/13097/12851/31310/25640
    gm_return_control -> gm_return_data  7409    65   48558/57178/23951/21635/24811/19368

.. list-table:: Route guides by signal group, top-grt-2
   :header-rows: 1

   * - Group
     - Wires across the strip (mean of the cuts)
     - Guides (mm)
     - Share of all guides
   * - request crossbar (second register to the store data and row selects)
     - 758
     - 997
     - 20.7%
   * - return crossbar (SRAM outputs to the return registers)
     - 590
     - 764
     - 15.8%
   * - export capture (slice rows to the export buffer)
     - 168
     - 300
     - 6.2%
   * - return selects (decoded ``read_select``)
     - 75
     - 206
     - 4.3%
   * - slice command word
     - 189
     - 265
     - 5.5%
   * - write data, lane requests, grant, scan, clocks and the rest
     - 703
     - 2,288
     - 47.5%

The two group memory crossbars make 36% of all the wire and more than half
of the horizontal wires across the strip. The placement made them longer
than they need to be. The second request registers stood at the east end
(x = 400 to 566 um, beside the grants), the return registers at the west
end (x = 50 to 250 um), and 950 of the 2,048 export buffer flops over the
first 150 um, though the lanes they serve spread over the whole die. So the
return crossbar crosses x = 190 um with 1,197 wires and the request
crossbar crosses x = 340 um with 1,288, against 720 for a broadcast of the
16 lanes' 45 request bits from registers above their own lanes.

The strip has too few tracks for this. A vertical cut through an SRAM meets
M2 and M4 only in the 16.3 um above and below the SRAMs, which block M1 to M4
over 42 of the strip's 58.3 um, and M6 over the whole height, about 1,660
horizontal tracks in the router's grid. At x = 220 um the router used 5,040
of the cut's 3,605 tracks, about 1,950 of them the SRAMs' blockage, so the
wires alone asked for about 3,100 tracks where 1,660 are free. The vertical
layers are no better: M7 is used 95 to 111% across the SRAM rows. Over the
slices M6 and M7 stay between 3 and 35% used, but the strip's nets are cut
by the repairs into pieces of under 50 um (13,954 of the request crossbar's
16,054 nets), and none of those detours 20 um down over a slice.

Summed over the nets that lie wholly in the strip, the guides take 3.9 m of
track, about 1.15 times the strip's raw track length and 1.5 times what is
left after the quarter that detailed routing keeps. The picture
(``build/cavy_rf/grt/5_1_grt_congestion.png``) shows the same: the SRAM
rows and the band above the slices are over 100% from x = 100 to 530 um,
and the over-full band reaches some 40 um down over the slices where the
router spilled onto M6 and M7.

So the overflow does not come from the settings. It comes from three
things: two crossbars that span the strip, registers that the placer put
at the wrong end of them, and a strip whose horizontal tracks the SRAMs
halve. The floorplan can place the registers (top-fp-1), and the RTL can cut
the return crossbar from every bank's word to one word a lane (top-rtl-1).

Not run: nothing was changed in this run. The bounding box counts are a
lower bound of the wires that cross a cut.
