top-pdn-1: the top's power grid checked, and its static drop estimated
======================================================================

We read the clock-tree database of top-cts-2 into the layout tool, with the
slow libraries and the functional constraints, and ran ``check_power_grid``
on VDD and VSS and ``analyze_power_grid`` on VDD at 0.63 V. The sources were
the 98 VDD feed points (Cavy-RF top implementation, "Power grid"), one where
each VDD M9 strap crosses a VDD M8 strap (x and y = 29.2 + 40k um), each
1.6 um square. The activity is
the tool's default, and the slices add no current, since their views carry
no power.

Both rails passed the connection check, and our count of the stacks over
each slice read::

    u_slice0: 125 VDD stacks from M5 to M8
    u_slice3: 125 VDD stacks from M5 to M8

The analysis read 131 mW and a worst drop of 85.2 mV, 13.5% of the supply.
It also warned that 1,130 cells drew no current, the first of them
``scan_en_tree_0_0``. That was a fault of ours: the ``scan_en`` tree and the
scan port buffers are made by the stitcher and had no supply pins joined.
Both scripts now end with ``global_connect``.

The drop is far over the top's 2% share. The worst cells lie in the strip,
half-way between two VDD rows of M8 (85 mV at x = 64, y = 246 um), and the
drop is 40 to 80 mV all along the strip, against under 20 mV in the
channels. We changed one layer at a time in a scratch copy of the grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
   * - As planned
     - 85.5 mV, 13.6%
   * - M8 straps every 20 um instead of 40
     - 86.9 mV, 13.8%
   * - M5 straps 0.216 um wide instead of 0.12
     - 71.8 mV, 11.4%
   * - M5 strap pairs every 2.7 um instead of 5.4
     - 53.9 mV, 8.6%

So the drop is in the M5 straps and below them, not in the upper grid. The
default activity puts about 4 W/mm2 into the strip, which may be far above
the sustained workload's, so the figure is an estimate. The grid was not
changed: denser M5 straps take tracks from a strip that already overflows
(top-grt-1), and the drop must be judged again with the workload's activity
once the layout routes. Sign-off's ``ir`` check was not run.
