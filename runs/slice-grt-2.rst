slice-grt-2: halo, row cut and column mouths, judged at placement
=================================================================

Three changes against slice-grt-1, for its three hot spots: rows cut back
2.16 um from the SRAMs with a placement halo and SRAM grid halo of the same
2.16 um (they were 1.08 um rows against a 2 um halo, so a check found 604
cells inside the halo); soft blockages at the inner bottom corner of each
column (an 8 um square beside it and a 16 x 8 um strip below); and the
placement density at the uniform value (``PLACE_DENSITY_LB_ADDON`` 0) to
fill the band at y 60 to 100 um. Utilization is unchanged: 57.0% outline.
Database: ``build/cavy_slice_runs/grt-2/place``.

The placement estimate came out worse, so the run was stopped in the clock
tree stage and not taken to global route. The placement estimate put the
tightest area at (111.7, 54.7) to (114.0, 57.0) um, asking for 135%; 52% of
the die asked for over 100%, what passes 115% added up to 3,493 tracks, and
40 gcell edges lacked tracks.

The hot spot only moved 3 um west, to the edge of the blockage: the ALU
wires of the north lanes still have to pass the column corner, and keeping
cells out of the corner does not reduce their number. The uniform density
spread the north lanes no further into the empty band.

.. list-table::
   :header-rows: 1

   * - Figure (placement)
     - slice-grt-1
     - slice-grt-2
   * - WNS (ps, ideal clocks)
     - +34.5
     - +27.3
   * - Hold (ps, ideal clocks)
     - -9.7
     - -8.8
   * - Worst gcell
     - 129% at (115, 55)
     - 135% at (112, 55)
   * - Die over 100%
     - 49.5%
     - 52%
   * - Tracks over 115%
     - 2,643
     - 3,493
   * - Cells (without taps)
     - 82,165
     - 81,374
   * - Utilization
     - 60.4%
     - 60.3%

The blockages and the density change are taken out again; the halo and row
cut of 2.16 um stay, since they only make the floorplan agree with itself,
and have not been run alone. Not run: clock tree, global route, detailed
route.
