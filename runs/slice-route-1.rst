slice-route-1: the slice of the repository's RTL through detailed routing
=========================================================================

Run ``make -f flow/slice.mk slice-final`` on the tree of commit 1642757
with the floorplan and pin table of slice-place-1 (the lane regions and pin
moves of slice-col-1 to slice-pins-2 taken out again) and these flow
changes:

- global route with the incremental repair (``SKIP_INCREMENTAL_REPAIR`` 0),
  so that setup, hold and slew are repaired on global-route parasitics;
- the new stages ``slice-route`` (detailed route held to M2 to M5, then
  fillers), ``slice-eco`` and ``slice-final``.

Databases: ``build/cavy_slice/{place,cts,grt,route}``. The RTL holds
``TEMPS_PER_CONTEXT`` = 5.

The placement matched slice-place-1 (WNS +30.0 ps; the router's estimate
141% at worst, 57% of the die over 100%). The tree came out at 370 to 384
ps of latency and 15 ps of skew, and its repair ended at -32.8 ps, TNS
-1,612 ps, hold +1.9 ps.

Global route with repair (``grt/reports/grt_overflow.txt``)::

  layer    capacity      usage    use%  overflow gcells_over
  M2        1374228    1224207   89.1%      4707      3922
  M3        1475136    1428432   96.8%     33388     21395
  M4        1104480     986195   89.3%      6123      4797
  M5        1106352     958665   86.7%     28316     21414

The repair added 1,780 hold buffers and 21,665 resizings but left the
slack at -377.5 ps, TNS -123,269 ps: the worst ends are ``gm_req_addr``
from the SRAMs of bank 2, whose wires detour round the overflow.

The detailed router then gave up::

  [WARNING DRT-9910] 32278 violations are left after 5 rounds; this layout does not close.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (39688 to 36520 in 16 passes).
  Error: detail_route.tcl, 79 Design has unrouted nets.

The violations started at 156,540 and fell to 32,278 in seven iterations,
most of them shorts on M3 and M5 (15,110 and 12,640 in the third
iteration), spread over the overflowed area.

This is the layout that every floorplan of slice-col-1 to slice-pins-2
came back to: with the repository's RTL the slice does not route in the
57% outline on M1 to M5. The cause is the broadcast of the decoded
temporary selects (slice-band-1); run slice-rtl-1 shows the RTL change
that cures it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree
     - Global route
     - Detailed route
   * - WNS (ps)
     - +30.0 (ideal)
     - -32.8
     - -377.5
     - not timed
   * - TNS (ps)
     - 0
     - -1,612
     - -123,269
     -
   * - Hold (ps)
     - -9.7 (ideal)
     - +1.9
     - +0.8
     -
   * - Overflow (tracks)
     -
     -
     - 72,534
     -
   * - Router violations
     -
     -
     -
     - 32,278, with unrouted nets
   * - Cell area (um2)
     - 12,151
     -
     - 13,426
     -

Not run: the ECO, final and view stages, sign-off. The canonical build
stops at ``build/cavy_slice/route``, whose stage failed.
