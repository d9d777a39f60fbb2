top-pass-1: the first detailed route of the top
================================================

Run ``make top-final`` on commit 0528220, which lets the top's detailed
route start while ``signoff/pending`` lists the global route overflow, so
that the level could reach GDS and its first whole sign-off run however
dirty. It did not get there.

The slice was rebuilt with the driver of its ALU valid bit (top-valid-1),
and the top's placement went the way top-valid-1 showed:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - placement
     - -1,150.9
     - -1,734,202
     - +26.1 (ideal clocks)
     -
   * - clock tree
     - -994.8
     - -1,833,691
     - -108.2
     -
   * - global route
     - -1,551.0
     - -3,152,878
     - -264.6 SS, -210.6 FF
     - 2,126,247

The detailed router stops after its first pass and the stage fails::

  [WARNING DRT-9910] 3034977 violations are left after 0 rounds; this layout does not close.
  [INFO DRT-9984] Why: 109302 nets met in far more places than rounds can part.
  [WARNING DRT-9976] 1 start(s) in a row left 3034977 violations or more, and the router rests.
  Error: detail_route.tcl, 79 Design has unrouted nets.

The same route on the global route of top-chain-5 (overflow 724,371),
run by hand outside the flow, left 1,253,295 violations after its first
pass and 5 minutes 42 seconds, with every net routed. Neither database is a
route in any useful sense: both are dense with shorts, and the router only
counts them. So the top has no GDS and no whole sign-off run yet. Its
global route overflow is what stops it, and that needs fewer wires in the
strip (see the design review, "Where the strip's wires can go").

The overflow of this run is three times that of top-chain-5 for the same
top RTL, after a change of 0.2% in the top's netlist that came from the
slice's new timing view (top-valid-1). The placement of the strip is not
stable, which is a second sign that it is filled beyond what it can route.
