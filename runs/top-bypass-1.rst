top-bypass-1: reset test bypasses the timer can switch off
============================================================

The worst setup paths of the top's whole sign-off run (top-signoff-3,
254dfff, func, SS) started at the reset pins::

  rst_core_n -> op_valid_clear_q[2]$_DFF_P_/D   -1.4474  (path delay group)
  rst_core_n -> u_slice3/rst_core_n             -1.2075
  rst_core_n -> u_reset_sync_core.stage1$_DFF_P_/D  -0.5722

Cause
-----

Two things were wrong, and neither was the wire.

* Synthesis had merged each ``test_mode`` bypass mux into the logic behind
  it, as an OA222 with the consensus term of the mux: ``(!t | rst) & (t | q)
  & (rst | q)``. With ``test_mode`` held at 0 the function no longer depends
  on ``rst``, but the timer judges each gate alone, and the consensus term
  keeps the arc from ``rst`` live. A three-gate netlist in the timer showed
  it: under ``set_case_analysis 0`` on the select, no path ran through an
  AO22 mux, and one still ran through the OA222.
* The reset pins' input delay counted from the mean clock arrival at the
  registers (765 ps on the routed tree), as every port budget does, so the
  one-period bound on the asynchronous pin also held the tree's latency.
  No placement could meet it.

Fix
---

* The bypasses are now a selector of kit cells, an inverter and an AO22
  (``cavy_test_select``), in the three reset synchronizers and on every reset
  copy (a3596e7, 8ac28ed). Synthesis keeps instantiated cells, and the final
  netlist still holds all 59 of them with ``test_mode`` on the AND of the
  bypassed input.
* The reset pins were timed against their clock's pin (88a2c58), so that
  the bound counted the wire from the pin alone. Sign-off's lock check
  refuses that (``timing.port.against`` outside the locked limits moves the
  locked port budgets), and an SDC that does the same by itself moves them
  just as much, so the change was taken back (9b6be02).

The first version shared one selector between all copies of a reset. The
placer put it beside the test pins, up to 600 um from the copies, and the
fabric copies missed by 596.6 ps after the tree (run top-bypass-1a). With a
selector for each copy (top-bypass-1b), the reset copies' paths rank with
the rest. With the pins timed against their clock's pin and ``test_mode``
at 0, every reset pin path met its bound after the tree, the worst by
301 ps (the core synchronizer's first flop).

Against the mean arrival (top-bypass-1c), the pin paths end at the
selectors' bypassed inputs, which the timer keeps as endpoints of the
bound, and they miss it by the tree's latency and their wire::

  rst_core_n -> g_reset_core_load[4].u_select.u_select/A2   -696.4 ps
                (input at the mean arrival, 1,436.4 ps data arrival)

That is half the miss of top-signoff-3, but no layout can meet the bound
while the tree's mean latency (some 670 ps after the tree) stands inside
it. It stays open under the sign-off slack item.

.. list-table:: Top, SS, 740 ps, four threads
   :header-rows: 1

   * - Run
     - Commit
     - Placed WNS, TNS
     - After the tree, hold
     - Global route overflow, WNS
   * - top-sizing-1g
     - 95e02c2
     - -277.6 ps, -314 ns
     - -626.1 ps, -72.6 ps
     - 245,318, -1,070.9 ps
   * - top-bypass-1a
     - 88a2c58
     - -315.0 ps, -362 ns
     - -596.6 ps (fabric reset copies), -69.8 ps
     - not run
   * - top-bypass-1b
     - 8ac28ed, with 88a2c58's constraints
     - -394.9 ps, -348 ns
     - -567.9 ps, -69.9 ps
     - 250,817, -949.9 ps
   * - top-bypass-1c
     - 9b6be02
     - -394.9 ps, -348 ns
     - -696.4 ps (the core reset pin), -69.9 ps
     - 255,258, -962.1 ps

The placed slack moved by 117 ps between these three runs with no change to
the paths that failed. The group memory's request and return crossbars and
the sequencer's accept fields into the queues lead each time, in a
different order. The reset change only shifted the placement.

The detailed route of top-bypass-1c ends its passes with 644,583
violations, on the overflowed global route. Its whole sign-off run is
top-signoff-4.

Sign-off of top-bypass-1c (top-signoff-4)
-----------------------------------------

The whole run on 9b6be02, with ``-j 10 --record``, took 2 hours 8 minutes,
most of it in the timing audit (sdc, constrained, exceptions, which pass)::

  SIGNOFF FAIL cavy_rf (not signed off): 19 passed; failed: crossings,
  levels, record; open: routing, ir, drc, lvs, parasitics, slack, clocks,
  electrical

``levels`` failed because the slice's GDS was written again by this build
(its DEF is the same, the file's dates are not), and no slice run had
judged that file yet. The slice's whole run on it then passed
(slice-signoff-5: SIGNOFF PASS, 28 checks, setup +5.3 ps, hold +2.5 ps).
``record`` failed only on the pending row that asked
for it, which is now removed: the run wrote its figures to runs/signoff.csv.

.. list-table:: Top, whole sign-off, first-pass route
   :header-rows: 1

   * - Check
     - top-signoff-3 (254dfff)
     - top-signoff-4 (9b6be02)
   * - setup, SS
     - -1,657.6 ps, 7,574 endpoints
     - -826.2 ps, 6,499 endpoints (bank 15 to lane 1's return register)
   * - output setup, SS
     - -371.4 ps (disp_ready)
     - -47.6 ps (exp_data)
   * - hold, SS
     - -187.9 ps (scan inputs)
     - -122.4 ps (tex_data into the texture beat registers)
   * - electrical, SS
     - slew at 5,906 pins
     - slew at 3,065 pins (worst 3.87 ns, the test_mode net to the fabric
       reset selectors), capacitance at 65
   * - static IR drop
     - 6.07% VDD, 7.31% VSS (slices at 75 mW each)
     - 4.04% VDD, 2.78% VSS, with the slices at 0 W in the drop analysis
   * - LVS shorts
     - 453
     - 471
   * - routing rule items failing
     - 43 of 47
     - 41 of 45
   * - DRC rules failing in the windows
     - 10 of 13
     - 10 of 13
   * - crossings
     - pass
     - fail: the entry for the core reset's bypass matched no crossing
   * - port skew, SS
     - 67.9 ps at 820 of 1,434 port registers
     - 43.7 ps at 535 of 1,434
   * - clock slew, TT
     - 88.6 ps at 69 pins
     - 129.5 ps at 107 pins

The crossings entry listed the registers behind the old bypass muxes, and
with the selectors nothing crosses there any more, so the entry was removed
(ffd90e4). The drop analysis gave the four slices 0 W in this run, against
75 mW each in top-signoff-3; why is not yet known, so the lower drop does not
show a better grid. The test_mode net to the fabric reset selectors was
left without buffers by the flow's repair.
