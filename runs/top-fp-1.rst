top-fp-1: SRAMs against the north edge, each lane's registers above its lane
============================================================================

top-span-1 found the crossbars' registers at the wrong ends of the strip.
This run tests the floorplan that holds them in place, on the RTL of
af85f51 (two return registers a lane, one for each half of the banks):

- The SRAMs stand against a north band of 3.24 um, their foot at 237.6 um on
  the 2.16 um step, instead of centred in the strip. The free rows of the
  strip then lie in one band of 12.96 um along the slices' north edge,
  beside the slices' M6 and M7 (``flow/top/plan.tcl``).
- A region ``lane_columnS`` in the lowest 7.56 um of that band, over the
  width of slice s, holds the registers of its four lanes with the gates
  that feed each of them alone: both lane request registers, the return
  registers, the texture beat, the export buffer, the export data and
  component registers, and the write data multiplexers into the slice
  (``flow/top/regions.tcl``).

We ran ``make -o slice-views top-grt NUM_CORES=4
TOP_BUILD=build/cavy_rf_runs/fp-1``; the baseline is the floorplan of af85f51
with the same RTL (``build/cavy_rf_runs/base-2``, on a scratch copy of the
tree). Both outlines come out at 568.08 x 284.04 um with 9.504 um channels,
one step over top-grt-2, because the RTL of af85f51 synthesizes 11,070
um\ :sup:`2` of cells against 10,910.

::

    [INFO FLW-0985] regions: 3605 cells in the lane column band above slice 1
    lane_column1    3762 cells   837.5 um2 in  1019.0 um2 =   82%
    bank_pair0       300 cells    26.1 um2 in   329.3 um2 =    8%
    total_overflow 1021567

With the floorplan of af85f51 this RTL overflows by 2,840,338 tracks, more
than four times top-grt-2. Its second return register per lane doubles the
return registers that the placer spreads at will, and the return crossbar,
the return selects and the write data into the slices each put 300 to 1,400
wires across a cut of the strip. With the lane columns the overflow falls
to 1,021,567 tracks (-64%), the wires across a cut from 5,510 to 3,253, and
the guides from 6.57 to 5.34 m. The placement's own route estimate did not
see this and read worse (574% against 526% at the worst gcell), so such
changes must be judged at global route.

The request crossbar crosses a cut with 853 wires on average, near the 720
of a broadcast from above the lanes. The return crossbar is still the
largest group (1,084): every lane's registers gather from banks across the
whole strip, and synthesis builds each lane's OR of the bank words as a
tree in no particular order. Two things in this floorplan also cost room.
The lane columns were filled to 82 to 85%, and the bank regions over the
whole pin channels held 26 um\ :sup:`2` of cells in 329 um\ :sup:`2` each,
since the store data registers no longer belong to them. The regions keep
the crossbar gates out of the pin channels, though, so that only the SRAM
pins' own nets leave them, and they were kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - base-2 (floorplan of af85f51)
     - top-fp-1
   * - Placement's route estimate, worst gcell; share of the die over 100%
     - 526%; 23%
     - 574%; 27%
   * - WNS, TNS placed (ps, ns)
     - -268.0, -167.9
     - -329.2, -392.6
   * - Request and return crossbar wires across a cut (mean)
     - 1,111 and 1,390
     - 853 and 1,084
   * - Guides of all nets (m)
     - 6.57
     - 5.34
   * - Overflow (tracks)
     - 2,840,338
     - 1,021,567
   * - WNS, TNS at global route (ps, ns)
     - -2,827.2, -6,758
     - -1,529.6, -2,149
   * - Worst hold at global route, SS and FF (ps)
     - -1,321.0, -1,719.6
     - -444.6, -263.1

Not run: detailed route (the global route overflows), equivalence of the
placed netlist (the RTL is that of the main branch).
