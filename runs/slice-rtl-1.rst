slice-rtl-1: the temporary read in two levels, routed
======================================================

slice-band-1 traced the overflow to the decoded temporary selects:
synthesis forms the product of ``temp_select`` and ``component_select`` for
each of the 40 temporaries of a slot and fans each product out to all 32
bits, about 290 product nets a lane after sharing. This run tests the RTL
change that removes them, on a scratch copy of the repository (the change went
into ``rtl/`` afterwards, with commit a70fe7a). In ``cavy_slice_lane``, block "temporary read" of
``g_slot``, the read multiplexer is written in two levels: for each
component, the OR over the ten temporaries of ``temp_select`` AND the
temporary's value, then the OR over the four components of
``component_select`` AND that result. By distributivity the function is the
same for any select values. The bits then receive the 14 registered selects
of their slot instead of 40 products.

Everything else is the flow of slice-route-1: floorplan and pin table of
slice-place-1, global route with repair, detailed route. Databases:
``build/cavy_slice_runs/rtl-1/{synth,place,cts,grt,route}``.

Synthesis gave 66,527 cells (68,098) but 2.5% more area, 11,468 um2, so the
57% rule made the outline one step larger each way, 135.936 x 226.80 um.
Placement met 740 ps with +45.0 ps (+30.0 with the repository's RTL), and
the router's estimate said::

  [INFO GRT-9041] The design will route. The tightest area, (85.5, 110.6) (87.8, 112.9) um,
  asks for 111% of what detailed routing fills with ease; 19% of the die asks for over 100%,
  and what passes 115% adds up to 0 tracks.

A global route of the placed database without the tree (as in slice-pins-2)
used 78% of M3 and 66% of M5 and overflowed by 313 tracks (23,498 with the
repository's RTL). Summed over the placed nets, the vertical extent fell
from 744,000 to 650,000 um and the horizontal from 334,000 to 296,000 um:
the buffered select products (118,000 um, most of it vertical) are replaced
by the raw selects (69,000 um).

Global route with repair (``grt/reports/grt_overflow.txt``)::

  layer    capacity      usage    use%  overflow gcells_over
  M2        1399202    1111635   79.4%         5         5
  M3        1499072    1338104   89.3%       136       135
  M4        1124550     909989   80.9%        14        14
  M5        1124304     890177   79.2%       111       108

The detailed router went from 30,740 violations to none in its second
iteration, and ended with 6, all of one kind::

  [WARNING DRT-9934] 6 pins can be entered only through a routing blockage or too near one
  (first: u_banks.u_bank0_lanes01.u_macro/rd_out[0]).

``rd_out[0]`` lies 0.048 um above the macro's south edge, and the SRAMs of
a column abutted, so the router found no legal way into the lowest read pin
of the three upper SRAMs of each column beside the obstruction of the one
below. The fix is a gap of 0.288 um between the banks of a column
(``flow/slice/macros.tcl``), run in slice-rtl-2.

Timing on extracted parasitics after the detailed route is -241 ps, on long
wires: the operand registers of the north lanes to their ALU-edge pins
(175 um), ``gm_req_addr`` and ``gm_req_data`` from the SRAMs of bank 3
(173 um to the north edge), the write data into the SRAMs from the command
and write registers, and ``scan_en`` into the clock gates, which the tree
clocks about 185 ps before the registers. One round of the timing ECO
(``flow/slice/eco.tcl``) took it to -121.9 ps, TNS -17,651 ps, hold +5.3
ps, adding 1,499 hold buffers at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1 (repository's RTL)
     - slice-rtl-1
   * - Synthesized cells, area (um2)
     - 68,098, 11,193
     - 66,527, 11,468
   * - WNS at placement (ps, ideal clocks)
     - +30.0
     - +45.0
   * - WNS after the tree (ps)
     - -32.8
     - -37.7
   * - Overflow at global route (tracks)
     - 72,534
     - 266
   * - Router violations
     - 32,278, unrouted nets
     - 6
   * - WNS routed, after the ECO (ps)
     - not routed
     - -121.9
   * - Hold routed, after the ECO (ps)
     - not routed
     - +5.3
   * - Cell area routed (um2)
     - 13,426 at global route
     - 13,846

The timing and views of the routed slice come from slice-rtl-2, which adds
the SRAM gap. Not run here: final database, views, sign-off.
