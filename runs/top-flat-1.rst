top-flat-1: flat timing of the placed top with the routed slices
================================================================

Run ``make flat-timing-placed`` with ``CHECK_SLICE_DB`` the slice's final
database (``build/cavy_slice/final/6_final.odb``, run slice-skew-1) and
``CHECK_TOP_DB`` the placed top of run top-chain-4, in
``build/checks/flat_timing_placed``, in 7 minutes. Both levels' parasitics
are estimated from their placements and the clocks are ideal, since the top
is not routed; the flat run on routed databases and extracted parasitics
(``make flat-timing``) waits for the top's sign-off run. The script links
the top's netlist with the four slices' netlists, times the whole hierarchy
in both modes at SS and FF, and sets each worst slack against the worse of
the two levels' own::

  mode   corner clock       flat_setup level_setup     diff  flat_hold level_hold     diff
  func   SS     clk_core        -466.0     -466.0     +0.0       17.6       17.6     +0.0
  func   SS     clk_fabric      -289.5     -289.5     +0.0       33.2       33.2     +0.0
  func   FF     clk_core        -115.5     -115.5     +0.0        1.3        1.3     +0.0
  func   FF     clk_fabric      -194.9     -194.9     +0.0       13.0       13.0     +0.0
  shift  SS     clk_core         175.5      175.5     +0.0       17.6       17.6     +0.0
  shift  FF     clk_core         454.7      454.7     +0.0        1.3        1.3     +0.0
  FAIL  flat_timing: 4 negative worst slacks, such as setup func SS
  clk_core -466.0 ps at u_sequencer.u_gm_queue.head_ready$_DFF_P_/D

The flat and the per-level figures agree to 0.1 ps: the worst paths lie
within the top (the sequencer's queue heads, the store data of far banks,
``l2_out`` behind the fabric reset copies), and the slice alone keeps
+36.9 ps of setup at SS and +9.5 ps of hold at FF on estimates, so no path
across the boundary is worse than either level's own. The worst flat hold,
+1.3 ps at FF, is an SRAM address pin of bank 3 at the top. The check fails,
as it should, on the top's negative setup slack, which ``signoff/pending``
lists (``cavy_rf_placed_wns``).

Not run: the flat timing of routed databases with extracted parasitics and
propagated clocks, which needs the top's detailed route.
