Cavy-RF runs
============

One row per run of the flow that reached a stage worth recording. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty; before the clock tree, clocks are ideal and
hold is not repaired. Overflow is the global router's, DRC the detailed
router's. Area is standard-cell area without taps and fill.

The slice's RTL is frozen at commit a70fe7a (2026-12-21), the RTL of the
signed-off slice (slice-signoff-3). The top's RTL is frozen at commit
73208e0 (2026-12-22), with the testbench of 19cf3da: narrower crossbars
were tried on scratch copies and gave no steady gain (top-narrow-1). From
here on an RTL change names the report, review or failing test that calls
for it in its commit: 55af69e (sign-off's crossings check) and d70077a (the
placed timing report of top-reset-1, top-local-1).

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
   * - top-scan-1
     - 2026-12-21
     - 1642757 (RTL 75852ea) with the top's chains stitched
     - top
     - placement
     - -752.0
     - -706,924
     - +21.7 (ideal clocks)
     - not run (estimate 648%)
     - not run
     - 14,645
   * - top-cts-1
     - 2026-12-21
     - as top-scan-1, with the clock-tree stage
     - top
     - clock tree (stopped in hold repair)
     - -1,986.2 (before repair)
     - -2,276,505
     - -348, then -866 during repair
     - not run
     - not run
     - not recorded
   * - top-cts-2
     - 2026-12-21
     - as top-cts-1, channel regions lifted during the tree
     - top
     - clock tree
     - -1,863.4
     - -2,314,909
     - -396.9 SS
     - not run
     - not run
     - 15,015
   * - top-grt-1
     - 2026-12-21
     - as top-cts-2
     - top
     - global route
     - -1,953.0
     - -3,403,727
     - -355.5 SS, -287.7 FF
     - 1,166,126
     - not run
     - 15,015
   * - top-grt-2
     - 2026-12-21
     - e8cb61b (RTL f66f304) with the clock-tree and route stages
     - top
     - global route
     - -1,499.6 (placed -1,093.5)
     - -2,940,402
     - -395.9 SS, -236.3 FF
     - 600,274
     - not run
     - 14,530
   * - top-place-4
     - 2026-12-21
     - e94f9d4
     - top
     - placement
     - -376.3
     - -291,225
     - +21.7 (ideal clocks)
     - not run
     - not run
     - 14,833
   * - top-place-5a
     - 2026-12-21
     - e94f9d4 with bank output registers and a bypass (dropped)
     - top
     - placement
     - -578.5
     - -515,906
     - +21.7 (ideal clocks)
     - not run
     - not run
     - 14,845
   * - top-place-5b
     - 2026-12-21
     - as 5a with lane masks kept at the banks (dropped)
     - top
     - placement
     - -574.7
     - -364,227
     - +15.4 (ideal clocks)
     - not run
     - not run
     - 14,843
   * - top-place-6a
     - 2026-12-21
     - e94f9d4 with split return registers (repair taken back)
     - top
     - placement
     - -1,089.8
     - -1,392,920
     - +21.7 (ideal clocks)
     - not run
     - not run
     - 13,390
   * - top-place-6b
     - 2026-12-21
     - as 6a with the round-clear logic from registers
     - top
     - placement
     - -209.0
     - -105,526
     - +16.7 (ideal clocks)
     - not run
     - not run
     - 14,834
   * - top-place-6c
     - 2026-12-21
     - RTL of f9e97b8
     - top
     - placement
     - -278.6
     - -148,552
     - +17.6 (ideal clocks)
     - not run
     - not run
     - 14,886
   * - slice-col-1
     - 2026-12-21
     - 1642757 with lane columns and bit-ordered pins (not kept)
     - slice
     - placement
     - -81.7 (ideal clocks)
     - -37,494
     - -9.7 (ideal clocks)
     - 504,206 (placed database)
     - not run
     - 12,518
   * - slice-band-1
     - 2026-12-21
     - 1642757 with bands of 4 bits (not kept)
     - slice
     - placement
     - -16.7 (ideal clocks)
     - -33.6
     - -8.3 (ideal clocks)
     - 626,619 (placed database)
     - not run
     - 12,430
   * - slice-pins-2
     - 2026-12-21
     - 1642757 with the pins between the columns (not kept)
     - slice
     - placement
     - +26.5 (ideal clocks)
     - 0
     - -9.7 (ideal clocks)
     - 27,612 (placed database)
     - not run
     - 12,118
   * - slice-route-1
     - 2026-12-21
     - 1642757 with the route, ECO and final stages
     - slice
     - detailed route (failed)
     - -377.5 (global route)
     - -123,269
     - +0.8
     - 72,534
     - 32,278 and unrouted nets
     - 13,426
   * - slice-rtl-1
     - 2026-12-21
     - scratch copy with the two-level temporary read
     - slice
     - route and ECO
     - -121.9
     - -17,651
     - +5.3
     - 266
     - 6
     - 13,846
   * - slice-rtl-2
     - 2026-12-21
     - as slice-rtl-1 with a gap between the SRAMs (SRAM clocks on gated leaves)
     - slice
     - final and views
     - -41.3 (sign-off)
     - -146
     - +5.0 FF
     - 115
     - 0
     - 13,812
   * - slice-rtl-4
     - 2026-12-21
     - as slice-rtl-2 with scan-out buffers and the scan_en exception (SRAM clocks on gated leaves)
     - slice
     - final
     - -40.6 (sign-off)
     - -70
     - -7.9 FF
     - 254
     - 0
     - 13,425
   * - slice-route-2
     - 2026-12-21
     - af85f51 with the flow of slice-rtl-4 (SRAM clocks on gated leaves)
     - slice
     - final and views
     - -40.6 (sign-off)
     - -70
     - -7.9 FF
     - 254
     - 0
     - 13,425
   * - slice-route-3
     - 2026-12-21
     - af85f51 with the SRAM clocks on ungated leaves
     - slice
     - final, views and IR
     - -40.6 (sign-off)
     - -51
     - -5.8 FF
     - 392
     - 0
     - 13,615
   * - top-span-1
     - 2026-12-21
     - top-grt-2's database (RTL f66f304), net spans only
     - top
     - global route (read only)
     - -1,499.6
     - -2,940,402
     - -395.9 SS, -236.3 FF
     - 600,274
     - not run
     - 14,530
   * - top-fp-1
     - 2026-12-21
     - af85f51 with SRAMs against the north band and lane columns (placed slice's views); before: committed floorplan, scratch tree base-2
     - top
     - global route
     - -1,529.6 (placed -329.2); before -2,827.2 (placed -268.0)
     - -2,149,025; before -6,758,291
     - -444.6 SS, -263.1 FF; before -1,321.0, -1,719.6
     - 1,021,567; before 2,840,338
     - not run
     - 14,917; before 15,198
   * - top-rtl-1
     - 2026-12-21
     - as top-fp-1, scratch RTL: bank lane registers, one return word a lane (not kept)
     - top
     - global route
     - -1,798.0 (placed -400.2)
     - -1,950,118
     - -382.2 SS, -244.2 FF
     - 862,030 (3,777,806 with the routed slice's views)
     - not run
     - 15,608
   * - top-fp-2
     - 2026-12-21
     - as top-rtl-1, lane columns up to the SRAMs (not kept)
     - top
     - global route
     - -2,399.9 (placed -1,188.3)
     - -6,430,400
     - -729.5 SS, -611.3 FF
     - 1,705,482
     - not run
     - 14,466
   * - top-rtl-2
     - 2026-12-21
     - as top-rtl-1, return OR tree kept whole (not kept), outline held at top-rtl-1's
     - top
     - clock tree (legalization failed)
     - -841.7 (placed)
     - -602,456
     - not run
     - not run (estimate 1,595%)
     - not run
     - 15,552 (placed)
   * - top-grt-3
     - 2026-12-21
     - aa59c25 with the new top floorplan and the routed slice's views (build/cavy_rf_runs/grt-7); before: floorplan of aa59c25 stopped at the clock tree, 1,674 sites short
     - top
     - global route
     - -1,550.8 (placed -545.1)
     - -2,676,052
     - -350.4 SS, -219.8 FF
     - 1,385,866 (1,268,396 and 1,147,028 with the SRAM notch blocked)
     - not run
     - 15,202
   * - top-fp-3
     - 2026-12-21
     - aa59c25 with the flow of top-grt-3 and 6 um SRAM pin channels (build/cavy_rf_runs/grt-8, and build/cavy_rf); a first run with the notch blocked (grt-6) read 797,780 and -1,079.6 placed
     - top
     - global route
     - -1,216.9 (placed -345.4)
     - -1,878,339
     - -368.1 SS, -267.0 FF
     - 765,303
     - not run
     - 15,566
   * - top-size-1
     - 2026-12-21
     - RTL of 4f2d637, synthesis with the hierarchy kept (scratch)
     - top
     - synthesis (count only)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,080 (synthesized, 66,946 cells)
   * - slice-close-1
     - 2026-12-22
     - 4f2d637 with the new port budgets, SRAM clock and output buffers, feeds every 5.7 um
     - slice
     - final, views and IR
     - +5.8 (sign-off; flow -25.2)
     - -169.6
     - +7.0 FF
     - 325
     - 0
     - 13,521
   * - top-int-1
     - 2026-12-22
     - 00042f5 with 8.64 um lane columns
     - top
     - global route
     - -1,365.0 (placed -893.2)
     - -2,493,124
     - -59.9 after the tree, -256.3 SS at global route
     - 1,822,207
     - not run
     - 16,343
   * - slice-signoff-1
     - 2026-12-22
     - 00042f5, the database of slice-close-1
     - slice
     - whole sign-off run (SIGNOFF OPEN)
     - +5.8
     - 0
     - +7.0
     - 325
     - 0
     - 13,521
   * - top-xbar-1
     - 2026-12-22
     - 06de606 with crossbar gates in the SRAM pin channels (scratch change, taken back)
     - top
     - global route
     - -4,365.2 (placed -2,033.0)
     - -7,575,554
     - -280.9 SS at global route
     - 1,746,359
     - not run
     - 14,294
   * - top-reach-1
     - 2026-12-22
     - fcadc90
     - top
     - global route
     - -1,158.8 (placed -578.7)
     - -2,229,556
     - -94.7 after the tree, -197.5 SS at global route
     - 1,820,923
     - not run
     - 16,011
   * - top-chain-1
     - 2026-12-22
     - af4617d with the pin channel regions of the next commit
     - top
     - global route
     - -1,523.9 (placed -557.2)
     - -2,364,722
     - -86.8 after the tree, -268.7 SS at global route
     - 1,094,442
     - not run
     - 15,218
   * - slice-signoff-2
     - 2026-12-22
     - 724829e, the database of slice-skew-1
     - slice
     - whole sign-off run (SIGNOFF PASS)
     - +9.7
     - 0
     - +6.9
     - 306
     - 0
     - 13,440
   * - top-chain-2
     - 2026-12-22
     - 24bcf55 with selects per pair (RTL) and request chains (scratch)
     - top
     - global route
     - -1,070.1 (placed -421.2)
     - -2,125,854
     - -115.0 after the tree, -182.6 SS at global route
     - 1,130,937
     - not run
     - 15,332
   * - top-chain-3
     - 2026-12-22
     - as top-chain-2, chains kept from the repairs
     - top
     - global route
     - -1,263.1 (placed -422.8)
     - -2,232,009
     - -84.4 after the tree, -289.5 SS at global route
     - 1,143,100
     - not run
     - 15,440
   * - top-chain-4
     - 2026-12-22
     - the commit after 24bcf55 (selects per pair)
     - top
     - global route
     - -1,110.9 (placed -466.0)
     - -1,966,717
     - -97.3 after the tree, -208.2 SS at global route
     - 881,199
     - not run
     - 15,325
   * - top-flat-1
     - 2026-12-22
     - the database of top-chain-4 with the slice of slice-skew-1
     - top and slices, flat
     - placement (estimated parasitics, ideal clocks)
     - -466.0 (level's own -466.0)
     - not recorded
     - +1.3 FF
     - not run
     - not run
     - not run
   * - top-chain-5
     - 2026-12-22
     - the commit after dfa10ea
     - top
     - global route
     - -1,078.6 (placed -496.2)
     - -1,861,908
     - -142.1 after the tree, -309.6 SS at global route
     - 724,371
     - not run
     - 15,250
   * - top-valid-1
     - 2026-12-22
     - the commit after a96476c
     - top
     - placement
     - -1,150.9
     - -1,734,202
     - +26.1 (ideal clocks)
     - not run
     - not run
     - 15,914
   * - top-hops-1
     - 2026-12-22
     - a96476c, with a scratch script
     - top
     - global route of the placed database, no repair
     - not timed
     - not timed
     - not timed
     - 456,249 without, 488,913 to 820,336 with the repeaters
     - not run
     - 15,049
   * - top-pass-1
     - 2026-12-22
     - 0528220
     - top
     - detailed route, stopped after its first pass with unrouted nets
     - -1,551.0 at global route (placed -1,150.9)
     - -3,152,878
     - -108.2 after the tree, -264.6 SS at global route
     - 2,126,247
     - 3,034,977 after the first pass
     - 16,204
   * - top-cts-3
     - 2026-12-22
     - the commit after 0528220
     - top
     - clock tree
     - -552.2 (placed -496.2)
     - -529,000
     - -86.5
     - not run
     - not run
     - 15,250
   * - slice-signoff-3
     - 2026-12-22
     - 315a801
     - slice
     - sign-off, SIGNOFF PASS
     - +5.3
     - 0
     - +2.5 FF
     - 386
     - 0
     - 13,498
   * - top-split-1
     - 2026-12-22
     - 73208e0, flow of af4aa77
     - top
     - global route
     - -1,525.0 (placed -1,855.7)
     - -2,609,099
     - -77.3 after the tree, -273.0 SS at global route
     - 403,196
     - not run
     - 14,650
   * - top-split-2
     - 2026-12-22
     - f382e29, flow of af4aa77
     - top
     - global route
     - -2,830.2 (placed -1,554.3)
     - -5,927,585
     - -60.5 after the tree, -208.5 SS at global route
     - 366,678
     - not run
     - 13,399
   * - top-split-3
     - 2026-12-22
     - 984f5fd
     - top
     - detailed route, first pass only; extraction refused it
     - -2,868.0 at global route (placed -1,554.3)
     - -5,957,592
     - -66.0 after the tree, -209.1 SS at global route
     - 361,608
     - 702,882 after the first pass
     - 13,332
   * - top-flat-2
     - 2026-12-22
     - the database of top-split-3 with the slice of slice-signoff-3
     - top and slices, flat
     - placement (estimated parasitics, ideal clocks)
     - -1,554.3 (level's own -1,554.3)
     - not recorded
     - +1.6 FF
     - not run
     - not run
     - not run
   * - top-split-4
     - 2026-12-22
     - ec4134d
     - top
     - global route
     - -2,951.2 (placed -1,554.3)
     - -6,069,053
     - -66.0 after the tree, -241.1 SS at global route
     - 398,477
     - not run
     - 13,381
   * - top-narrow-1
     - 2026-12-22
     - 38a68d1 with scratch RTL or settings
     - top
     - global route, four trials
     - -439.4 to -1,520.1 placed
     - not recorded
     - not recorded
     - 289,759 to 1,404,166
     - not run
     - 12,760 to 15,057
   * - top-release-1
     - 2026-12-22
     - 4fcff61
     - top
     - detailed route, first pass only; GDS; whole sign-off, SIGNOFF FAIL
     - -2,737.8 at sign-off (placed -1,554.3)
     - -4,913,000 at sign-off
     - -83.2 SS, -81.2 FF at sign-off
     - 398,477
     - 735,121 after the first pass
     - 13,381
   * - top-flat-3
     - 2026-12-22
     - the sign-off databases of top-release-1 and slice-signoff-3
     - top and slices, flat
     - first-pass route (sign-off's extraction, propagated clocks)
     - -2,738.5 (level's own -2,738.5)
     - not recorded
     - -83.1 SS (level's own -93.4), -81.2 FF
     - not run
     - not run
     - not run
   * - top-reset-1
     - 2026-12-22
     - RTL of 55af69e, flow of d8dcc42
     - top
     - detailed route, first pass only; GDS
     - -3,099.9 at global route (placed -1,619.5)
     - -5,282,919
     - -63.0 after the tree, -279.8 SS at global route
     - 341,859
     - 666,595 after the first pass
     - 13,308
   * - top-grid-1
     - 2026-12-23
     - a16aa36
     - top
     - detailed route, first pass only; GDS; sign-off grid and ir
     - -1,619.5 placed, as top-reset-1
     - as top-reset-1
     - as top-reset-1
     - 341,859
     - 666,595 after the first pass
     - 13,308
   * - top-local-1a
     - 2026-12-23
     - f71173e with slack-weighted placement
     - top
     - global route
     - -1,131.7 at global route (placed -1,192.6, after the tree -431.9)
     - -1,888,806
     - -99.2 after the tree, -392.3 SS at global route
     - 377,878
     - not run
     - 14,687
   * - top-local-1b
     - 2026-12-23
     - top-local-1a with d70077a and the column and channel rules of 5095301 and 2914f9a
     - top
     - global route
     - -2,349.2 at global route (placed -1,179.9, after the tree -1,188.2)
     - -5,070,132
     - -53.9 after the tree, -280.7 SS at global route
     - 269,451
     - not run
     - 13,333
   * - top-local-1c
     - 2026-12-23
     - top-local-1b with 6d9a84b
     - top
     - global route
     - -1,920.3 at global route (placed -834.9, after the tree -913.2)
     - -4,732,952
     - -50.8 after the tree, -315.7 SS at global route
     - 258,333
     - not run
     - 13,361
   * - top-local-1d
     - 2026-12-23
     - top-local-1c on the RTL of 55af69e
     - top
     - global route
     - -2,043.2 at global route (placed -915.3, after the tree -987.1)
     - -5,102,684
     - -59.6 after the tree, -301.7 SS at global route
     - 387,325
     - not run
     - 13,386
   * - top-local-1e
     - 2026-12-23
     - 2914f9a
     - top
     - global route
     - -1,314.1 at global route (placed -524.3, after the tree -755.6)
     - -1,553,037
     - -62.3 after the tree, -267.3 SS at global route
     - 256,090
     - not run
     - 14,244
   * - top-local-1f
     - 2026-12-23
     - top-local-1e with the chain cells spread (not taken)
     - top
     - global route
     - -1,679.8 at global route (placed -839.6, after the tree -1,018.5)
     - not recorded
     - not recorded
     - 249,032
     - not run
     - not recorded
   * - top-grid-2
     - 2026-12-23
     - b2bcbc2 on the routed top of top-reset-1's time
     - top
     - sign-off grid and ir
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - slice-signoff-4
     - 2026-12-23
     - 97c8b8f
     - slice
     - sign-off, SIGNOFF PASS
     - +5.3
     - 0
     - +2.5 FF
     - 386
     - 0
     - 13,498
   * - top-grid-3
     - 2026-12-23
     - b2bcbc2
     - top
     - detailed route, first starts only; GDS
     - -1,879.9 at global route (placed -1,030.7, after the tree -1,146.4)
     - -2,399,469 after the tree
     - -99.9 after the tree, -337.1 SS at global route
     - 297,473
     - 675,532 after the first starts
     - 13,499
   * - top-signoff-2
     - 2026-12-23
     - the database of top-local-1e, configuration of 97c8b8f
     - top
     - sign-off, stopped after 2 h 20 min (15 checks pass, clocks open)
     - not reached
     - not reached
     - not reached
     - 256,090
     - 401,884 after the first starts
     - 14,244
   * - top-rebuild-1
     - 2026-12-23
     - 254dfff
     - top
     - detailed route, first starts only; GDS
     - -1,879.9 at global route (placed -1,030.7, after the tree -1,146.4)
     - -2,399,469 after the tree
     - -99.9 after the tree, -337.1 SS at global route
     - 297,473
     - not counted
     - 13,499
   * - top-signoff-3
     - 2026-12-23
     - 254dfff
     - top
     - sign-off, SIGNOFF FAIL (20 checks pass)
     - -1,657.6
     - not reported
     - -187.9
     - 297,473
     - 10 of 13 deck rules fail
     - 13,499
   * - top-sizing-1g
     - 2026-12-23
     - 95e02c2
     - top
     - global route
     - -1,070.9 at global route (placed -277.6, after the tree -626.1)
     - -313,720 placed, -542,923 after the tree
     - -72.6 after the tree, -310.4 SS at global route
     - 245,318
     - not run
     - 14,115
   * - top-bypass-1a
     - 2026-12-23
     - 88a2c58
     - top
     - clock tree
     - -596.6 after the tree (placed -315.0)
     - -362,352 placed
     - -69.8 after the tree
     - not run
     - not run
     - not recorded
   * - top-bypass-1b
     - 2026-12-23
     - 8ac28ed
     - top
     - GDS
     - -949.9 at global route (placed -394.9, after the tree -567.9)
     - -348,191 placed
     - -69.9 after the tree, -287.8 SS at global route
     - 250,817
     - not recorded
     - 14,174
   * - top-bypass-1c
     - 2026-12-23
     - 9b6be02
     - top
     - GDS
     - -962.1 at global route (placed -394.9, after the tree -696.4 on the
       core reset pin)
     - -348,191 placed, -681,449 after the tree
     - -69.9 after the tree, -261.3 SS at global route
     - 255,258
     - 644,583 after the router's passes
     - 14,165
   * - top-signoff-4
     - 2026-12-23
     - 9b6be02
     - top
     - sign-off, SIGNOFF FAIL (19 checks pass; crossings, levels and record fail)
     - -826.2
     - -1,274,000 (6,499 endpoints)
     - -122.4
     - 255,258
     - 10 of 13 deck rules fail
     - 14,165
   * - slice-signoff-5
     - 2026-12-23
     - cc8d3ff
     - slice
     - sign-off, SIGNOFF PASS (28 checks), on the slice GDS that the build of 9b6be02 wrote again (same DEF)
     - +5.3
     - 0
     - +2.5
     - not recorded
     - 0
     - 13,498
   * - slice-derate-1
     - 2026-12-24
     - 0a7c192
     - slice
     - final, views; the SRAM scaled to each corner from the kit's spread (364 ps read at SS)
     - -134.6 (flow's report)
     - -2,161.9 on one output, 23 ends in all
     - +5.6 FF, +21.8 SS
     - 528 (M3 262)
     - 0
     - 14,157
   * - slice-signoff-6
     - 2026-12-24
     - 9ad0c41
     - slice
     - sign-off, SIGNOFF FAIL (24 checks pass; slack, clocks and electrical fail), on the database of slice-derate-1
     - -90.8
     - -1,491 (63 endpoints)
     - +4.0
     - 528
     - 0
     - 14,157
   * - top-abort-1
     - 2026-12-24
     - 9ad0c41
     - top
     - GDS, with the register port's abort fix and the scaled SRAMs; slice of slice-derate-1
     - -925.4 at global route (placed -363.1, after the tree -681.5)
     - -474,605 placed, -786,361 after the tree
     - -87.0 SS and -72.1 FF after the tree, -226.1 SS at global route
     - 241,289
     - 630,683 after the router's passes
     - 14,088
   * - top-signoff-5
     - 2026-12-24
     - 036f89b
     - top
     - sign-off, SIGNOFF FAIL (20 checks pass; levels fails with the slice's report, the rest is pending), on the database of top-abort-1
     - -795.0
     - -1,404,000 (6,524 endpoints)
     - -118.1
     - 241,289
     - 10 of 13 deck rules fail
     - 14,088
   * - top-space-1
     - 2026-12-25
     - 9e4ca41
     - top
     - GDS, both levels rebuilt from synthesis on a new host; gaps under 18 nm on M2 and M3 counted over the whole GDS
     - -363.1 placed, -681.5 after the tree (as top-abort-1)
     - -474,605 placed
     - -87.0 SS and -72.1 FF after the tree
     - 241,289
     - 630,683 after the router's one start; 6,508 gaps under 18 nm on M2 and M3 (slice 0); sign-off drc open, 12 rules, 52,268 markers
     - 14,088 (as top-abort-1)
   * - slice-edge-1
     - 2026-12-25
     - 9e4ca41 and worktree variants; fix 9c6468d to 2bf8c89
     - slice
     - final; variants against the detours beside the SRAM columns (SRAM hold check of FF in the flow, lower density beside the columns); the fix rebuilt at 2bf8c89 equals variant F to the route, with the ECO's setup margin on hold repair
     - -35.4 (flow's report; -134.6 before)
     - -146.2 (10 outputs)
     - +8.2 FF, +22.1 SS
     - 456 (M3 221)
     - 0
     - 13,569
   * - slice-signoff-7
     - 2026-12-25
     - 2bf8c89
     - slice
     - sign-off, stopped after slack and electrical had passed but for their pending rows (removed in 73e889c)
     - met
     - 0
     - met
     - 456
     - 0
     - 13,569
   * - slice-signoff-8
     - 2026-12-25
     - 73e889c
     - slice
     - sign-off, SIGNOFF PASS (27 checks), on the build of 2bf8c89 (73e889c changes only signoff/pending)
     - +5.5
     - 0
     - +6.3
     - 456
     - 0
     - 13,569
   * - top-halo-1
     - 2026-12-26
     - 2bf8c89
     - top
     - GDS on the slice of slice-signoff-8; SRAM hold check of FF in the flow's sessions
     - -941.1 at global route (placed -338.3, after the tree -645.8)
     - -401,622 placed, -697,055 after the tree
     - -101.6 SS and -79.3 FF after the tree, -234.6 SS at global route
     - 249,895
     - 640,992 after the router's one start; 6,073 gaps under 18 nm on M2 and M3 (slice 0)
     - 14,361
   * - top-signoff-6
     - 2026-12-26
     - 73e889c
     - top
     - sign-off, stopped after 119 minutes with the timing audit (clocks, sdc, exceptions, constrained) still running; 16 checks had passed, every function check among them; open: slack, electrical, parasitics, ir, lvs, routing, drc; levels not reached
     - -840.7
     - -1,235,000 (5,810 endpoints)
     - -161.9
     - 249,895
     - 12 of 16 rule items fail (59,940 markers)
     - 14,361
