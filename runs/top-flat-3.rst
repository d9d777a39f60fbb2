top-flat-3: flat timing of the routed top of top-release-1
===========================================================

Run ``make flat-timing`` on commit d8dcc42's tree, after the whole sign-off
run of top-release-1 and with the slice's run of slice-signoff-3: both
levels' final netlists and the parasitics that sign-off extracted from
them, with propagated clocks. The top's parasitics come from its first-pass
route, which is dense with shorts, so its figures show the placement's
timing, not a layout's.

::

  mode   corner clock       flat_setup level_setup     diff  flat_hold level_hold     diff
  func   SS     clk_core       -2738.5    -2738.5     +0.0      -83.1      -93.4    +10.3
  func   SS     clk_fabric      -351.4     -351.4     +0.0       38.4       38.4     +0.0
  func   SS     clk_reg          494.5      494.5     +0.0       41.9       41.9     +0.0
  func   FF     clk_core        -935.7     -935.7     +0.0      -81.2      -81.2     +0.0
  func   FF     clk_fabric         4.3        4.3     +0.0        5.0        5.0     +0.0
  func   FF     clk_reg          622.3      622.3     +0.0       14.2       14.2     +0.0
  shift  SS     clk_core          88.8       88.8     +0.0      -83.1      -93.4    +10.3
  shift  SS     clk_fabric      1846.2     1846.2     +0.0       38.4       38.4     +0.0
  shift  SS     clk_reg          494.5      494.5     +0.0       17.6       17.6     +0.0
  shift  FF     clk_core         418.2      418.2     +0.0      -81.2      -81.2     +0.0
  shift  FF     clk_fabric      2785.4     2785.4     +0.0        5.0        5.0     +0.0
  shift  FF     clk_reg          622.3      622.3     +0.0        3.2        3.2     +0.0
  FAIL  flat_timing: 7 negative worst slacks, such as setup func SS clk_core -2738.5 ps at u_group_memory.u_return.g_pair[0].pair_take[15]$_DFF_P_/D

As at placement (top-flat-2), setup across the hierarchy equals the top's
own worst path, from the second request registers to the return selects of
pair 0, and no path across the boundary is worse than either level's. Hold
across the hierarchy is 10.3 ps better at SS than the worse level's own
figure and equal at FF, and the top's own hold misses by 81 to 93 ps on its
unrepaired first-pass route. The check fails on figures that
``signoff/pending`` lists (``flat_timing``, ``cavy_rf:slack``).

The top's netlist of this run still had 1,668 nets that bore their
drivers' names (fixed in d8dcc42). The timer warned of them, and this run
does not show whether their parasitics were all matched.
