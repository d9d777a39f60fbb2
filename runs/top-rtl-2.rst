top-rtl-2: the return crossbar's OR tree kept in the banks' order (not kept)
============================================================================

In top-rtl-1 the return crossbar still put 939 wires across a cut of the
strip, where one word a lane and side would need about 600, because
synthesis rebuilds each lane's OR of eight bank words as a tree in no
particular order. This run tests whether a tree that synthesis may not
rebuild does better. On a scratch copy with the RTL of top-rtl-1
(``build/cavy_rf_runs/rtl-3``), the OR over the eight banks of a side is
written as a binary tree of a new module ``cavy_gm_return_join`` (a 32-bit
OR of two words, marked ``keep_hierarchy``), so that its first level joins
the two banks of a pair, the second two neighbouring pairs, and so on. The
bench passes (11 of 11, load latency 9).

Synthesis kept the 224 nodes, but each one became 32 two-input ORs, where
the flat netlist had used three- and four-input cells: 77,362 cells against
69,276, and 540 um\ :sup:`2` more area, enough to make the outline one step
larger (570.24 x 285.12 um). To compare at the same outline, the run kept
that of top-rtl-1 (568.08 x 284.04 um). Placement then read::

    The tightest area, (126.5, 277.0) (128.8, 279.3) um, asks for 1595% of what detailed routing fills
    gm_sram -> gm_return_data           15457   1137 (mean wires across a cut)
    [ERROR DPL-0036] Detailed placement failed, 10263 sites short

The placer did not lay the kept trees out in the banks' order either: the
return crossbar crossed a cut with 1,137 wires at placement, against 944 in
top-rtl-1's placement, and the extra cells left the clock tree's
legalization 10,263 sites short, so the run stopped there.

.. list-table::
   :header-rows: 1

   * - Figure (placement)
     - top-rtl-1
     - kept OR tree
   * - Cells after synthesis
     - 69,276
     - 77,362
   * - Placement's route estimate, worst gcell
     - 514%
     - 1,595%
   * - Return and request crossbar wires across a cut
     - 944 and 678
     - 1,137 and 832
   * - All groups' wires across a cut
     - 2,934
     - 3,887
   * - WNS placed (ps)
     - -400.2
     - -841.7

The order of the OR tree alone does not shorten the return crossbar; the
change is not recommended. Not run: clock tree (failed), global route.
