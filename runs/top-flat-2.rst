top-flat-2: flat timing of the placed top of top-split-3
=========================================================

Run ``make flat-timing-placed CHECK_SLICE_DB=build/cavy_slice/final/6_final.odb``
on commit 984f5fd, after top-split-3: the placed top with the four routed
slices of slice-signoff-3, both levels' parasitics estimated from their
placements and ideal clocks, as in top-flat-1. The flat run on routed
databases (``make flat-timing``) still waits for a routed top.

::

  mode   corner clock       flat_setup level_setup     diff  flat_hold level_hold     diff
  func   SS     clk_core       -1554.3    -1554.3     +0.0       27.0       16.9    +10.1
  func   SS     clk_fabric      -529.8     -529.8     +0.0       46.3       46.3     +0.0
  func   FF     clk_core        -440.5     -440.5     +0.0        1.6        1.6     +0.0
  func   FF     clk_fabric      -216.4     -216.4     +0.0       21.1       21.1     +0.0
  shift  SS     clk_core          63.8       63.8     +0.0       25.7       16.9     +8.8
  shift  FF     clk_core         408.8      408.8     +0.0        1.6        1.6     +0.0
  FAIL  flat_timing: 4 negative worst slacks, such as setup func SS clk_core -1554.3 ps at u_group_memory.u_return.g_pair[0].pair_take[7]$_DFF_P_/D

Setup across the hierarchy is the top's own worst path to the tenth of a
picosecond, so no path across the boundary is worse than either level's.
The flat hold at SS is 10 ps better than the worse level's own figure,
which comes from the slice's estimate alone. The check fails on the top's
setup, which signoff/pending lists.
