top-rtl-1: each bank keeps its own lanes, one return word a lane
=================================================================

In top-fp-1 the return side still fanned decoded selects across the strip.
The return module registered each lane's 5-bit dword index
(``read_select``), decoded it into 32 selects a lane, and each select met
the 32 bits of one bank dword, so 512 select nets ran from wherever the
decoders stood to every bank. The grants did the same on the request side:
``lane_address[lane][3:0] == bank`` was formed once a lane and sent to 16
banks.

This run tests the RTL change that forms these selects beside their users,
on a scratch copy of the repository (``build/cavy_rf_runs/rtl-1/tree``,
RTL of af85f51 with the diff below, flow of top-fp-1):

- Each bank keeps a register of the lanes that address it (16 bits), loaded
  with the second request register from the lanes' bank bits, and a
  register of the lanes it served in the last round (16 bits). Both are
  named ``g_lanes`` and stand in the bank's pin channel region.
- The bank's grant is the round's lane mask AND its own lane register, the
  same function as before, since the second register loads from the same
  addresses in the same cycle.
- Each bank gives every lane its dword of the read, the half picked by a
  registered half bit a lane, and zero where the bank did not serve the
  lane. The return module ORs these words over the banks of each side. A
  lane that the round did not serve now sees zero instead of some bank's
  dword, but its return register does not load in that cycle, so the loaded
  values are the same.

The bench passes (11 of 11, load latency 9 cycles, operand rate 100%). The
change adds 512 flops and removes 96 (``read_select``), 2,282 synthesized
cells (69,276), with the same outline.

::

    [INFO FLW-0987] regions: 349 cells in the pin channel of SRAM pair 0
    gm_sram -> gm_return_data           13167   939 (mean wires across a cut)
    gm_second_request -> gm_store_data  13603   677
    total_overflow 862030

The request crossbar now crosses a cut with 677 wires, under the 720 of a
full broadcast, and the overflow falls by 16%. The SRAM output nets stay
within 60 um of their SRAM, so the AND gates stand beside the banks. The
return crossbar still crosses a cut with 939 wires, where one word a lane
and side would need about 600: synthesis rebuilds each lane's OR over eight
bank words as a tree of its own choosing, and the placer then stretches
each tree across the banks it joins.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-fp-1
     - top-rtl-1
   * - Cells after synthesis (flops)
     - 66,994 (13,817)
     - 69,276 (14,233)
   * - Placement's route estimate, worst gcell; share over 100%
     - 574%; 27%
     - 514%; 24%
   * - WNS, TNS placed (ps, ns)
     - -329.2, -392.6
     - -400.2, -343.8
   * - Request and return crossbar wires across a cut (mean)
     - 853 and 1,084
     - 677 and 939
   * - Guides of all nets (m)
     - 5.34
     - 5.16
   * - Overflow (tracks)
     - 1,021,567
     - 862,030
   * - WNS, TNS at global route (ps, ns)
     - -1,529.6, -2,149
     - -1,798.0, -1,950
   * - Worst hold at global route, SS and FF (ps)
     - -444.6, -263.1
     - -382.2, -244.2
   * - Cells after the repairs (cell area, um2)
     - 95,115
     - 100,402 (15,608)

The same change with the routed slice's views (``build/cavy_rf_runs/rtl-4``,
flow of top-grt-3 with a quarter kept on every layer, outline 572.40 x
286.20 um) went the other way: 3,777,806 tracks against 1,268,396 for the
main branch's RTL in top-grt-3. Synthesis, which times the slice's pins
from its view, built the banks' words differently, and the placer took the
gates that select them away from their SRAMs: the SRAM output nets spanned
up to 180 um (under 60 um in this run), and the return and request
crossbars crossed a cut with 1,650 and 1,684 wires. So the gain above rests
on where the placer happens to put those gates, which nothing in the RTL or
the floorplan holds, and the change is not recommended on its own.

Not run: equivalence of the RTL change (the bench covers the function),
detailed route.
