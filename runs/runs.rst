Cavy-RF runs
============

One row per run of the flow that reached a stage worth recording. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty; before the clock tree, clocks are ideal and
hold is not repaired. Overflow is the global router's, DRC the detailed
router's. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - slice-place-1
     - 2026-12-21
     - 52d07c7
     - slice
     - placement
     - +34.5
     - 0
     - -9.7 (ideal clocks)
     - not run
     - not run
     - 12,107
   * - slice-grt-1
     - 2026-12-21
     - 4422bd7 and the new clock-tree and global-route stages
     - slice
     - global route
     - -522.2 (-20.1 after the tree)
     - -294,764
     - -59.5 (+7.7 after the tree)
     - 52,220
     - not run
     - 12,968
   * - slice-grt-2
     - 2026-12-21
     - as slice-grt-1, with 2.16 um halo and row cut, mouth blockages, uniform density
     - slice
     - placement (stopped)
     - +27.3 (ideal clocks)
     - 0
     - -8.8 (ideal clocks)
     - 3,493 tracks over 115% (estimate)
     - not run
     - 12,068
   * - slice-grt-3
     - 2026-12-21
     - 099e2f1 with ALU pins between the SRAM columns and lane bands above them (not kept)
     - slice
     - global route
     - -338.5 (-86.8 after the tree)
     - -831,627
     - -10.8 FF, +9.5 SS (+0.9 after the tree)
     - 205,539
     - not run
     - 13,256
   * - top-place-1
     - 2026-12-21
     - b461ca6
     - top
     - placement
     - -737.6
     - -709,600
     - +21.7 (ideal clocks)
     - not run
     - not run
     - 14,750
   * - top-place-2
     - 2026-12-21
     - 1642757 with the RTL of top-place-2 (uncommitted; superseded by f66f304)
     - top
     - placement
     - -692.5
     - -290,077
     - +17.4 (ideal clocks)
     - not run
     - not run
     - 14,273
   * - top-place-3
     - 2026-12-21
     - RTL of f66f304 less its last two changes (export select gate, L2 clear groups)
     - top
     - placement
     - -445.0
     - -206,088
     - +21.7 (ideal clocks)
     - not run
     - not run
     - 14,631
