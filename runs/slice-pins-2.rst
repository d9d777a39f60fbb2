slice-pins-2: pins between the SRAM columns, lanes free or in quarters
======================================================================

slice-col-1 and slice-band-1 concluded that a lane wants a near-square
area. Two ways to get one were judged at placement, each against the
unchanged floorplan of slice-place-1, by a global route of the placed
database without the tree (10 congestion rounds, so the figures are
comparable among these runs, not with the flow's global route):

- ``pins``: the ALU-edge pins of each lane moved between the SRAM columns
  and put in bit order, as in slice-col-1, with no regions, so that the
  placer arranges the lanes itself. Run once at ``PLACE_DENSITY`` 0.64
  (pins-1) and once at the stock ``PLACE_DENSITY_LB_ADDON`` 0.05 (pins-2).
- ``quad``: the same pins, and each lane held during global placement in a
  quarter of the space between the bank strips, 44.2 x 107.5 um (54%),
  lanes 1 and 2 in the south half over their pins and lanes 0 and 3 north
  of them, at density 0.64 (quad-1) and 0.56 (quad-2).

Databases: ``build/cavy_slice_runs/{pins-1,pins-2,quad-1,quad-2}/place``.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps, ideal clocks)
     - Overflow (tracks)
     - M3 / M5 use
     - Worst gcell (estimate)
     - Die over 100% (estimate)
   * - slice-place-1 (reference)
     - +34.5
     - 23,498
     - 88% / 74%
     - 129%
     - 49.5%
   * - pins-1
     - +19.8
     - 108,556
     - 95% / 81%
     - 205%
     - 62%
   * - pins-2
     - +26.5
     - 27,612
     - 89% / 74%
     - 139%
     - 53%
   * - quad-1
     - +17.8
     - 230,329
     - 96% / 94%
     - 429%
     - 65%
   * - quad-2
     - -3.0
     - 193,808
     - 101% / 95%
     - 392%
     - 75%

The density settles more than the floorplan: at 0.64 the placer packs the
lanes and the bank logic tighter than their wires allow, and every run at
that density overflowed four times as much as the same floorplan at the
stock density. At the stock density, moving the pins gave 18% more
overflow than the reference and 8 ps less slack. The placer then sets the
lanes two by two as before; lane 0's pins are no longer under the west
SRAM column, but the wires of the north lanes still come down through the
south ones, now in two corridors 22 um wide instead of along the column
edges.

Fixed quarters are much worse than the same arrangement found freely. A
region is a fence for its own cells as well: a lane's cells cannot spread
into a neighbour's space where that is less crowded, and with the lanes at
54% of their quarters the repair buffers and the bank logic are squeezed
into the strips beside the SRAM columns, whose pins become the worst spots
(392% at the west column in quad-2).

So none of the pin moves and regions beat the floorplan of slice-place-1,
and the pin table of the repository stays as it was (slot order, each lane
in its quarter of the slice width). All four runs trace their overflow to
the same nets: the selects that every bit of a lane needs, about 550 a lane
(slice-band-1). The cure is in the RTL, described in the implementation
notes ("Routing").

Not run: clock tree, the flow's global route and detailed route on any of
these placements.
