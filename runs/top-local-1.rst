top-local-1: the strip's logic kept beside what it serves
=========================================================

The top's placed slack had been -1,619.5 ps (top-reset-1), and the repairs
after placement took no step. We read the worst paths cell by cell on the
placed database of top-reset-1. They were not long for their distance, they
were long for their detours::

  -1554.3  second_address[17] -> g_pair[0].pair_take[7]
           24 buffers, 4 gates, 65 um between the registers, 1,381 um of path

  second_address[17]  (126, 231)  lane column 0
  6 x BUFx3           east to x 369
  _076294_ INVx1      (369, 285)  beside the grants, shared with them
  5 x BUFx2           west to x 140
  _087588_ AO22x2     (135, 236)  the lane's broadcast select
  7 buffers           east to x 404
  _104680_ AND2x2     (429, 283)  a decode term of pair 6, shared with pair 0
  6 x BUFx2           west to x 175
  _109995_ AND3x1     (154, 277)  pair 0

Four causes were found, each with its fix:

* Synthesis shared decode gates between SRAM pairs and banks, and placed
  each gate beside one pair with wires out to the others. The grant decode
  of every bank and the take registers of every return pair now stand in
  modules that synthesis keeps (RTL d70077a, tools 6d9a84b).
* Inverters right behind a lane column register or select were free and
  placed far off; they now join the column. So does each lane's return
  select register, which only steers the lane's own clock gates (5095301).
* Each broadcast bit was buffered as a tree whose branches ran out and
  back, and 208 bits were sent in both polarities. Each is now one chain of
  buffers below the SRAM pairs, with an inverter at each pair for the
  inverted loads (2914f9a).
* The repair priced 1% of the period at 1.2% of area and, so far from the
  clock, took no step (RSZ-9933, RSZ-9960), with half the rows' area
  free. Its price is now 30, at high effort (6d9a84b). Global placement
  weights the nets by slack again, but keeps none of its own repair passes
  (5095301).

While reading the l2_out path (-529.8 ps) we also found that detailed
placement keeps cells of no region out of every region. A channel region
spans the whole channel, so gates that global placement had put beside the
L2 output gates were pushed up into the strip, 210 um away. Such gates now
join the channel's region (2914f9a).

Each variant was built from synthesis to global route in a build of its
own, with four threads:

.. list-table:: Variants (SS, 740 ps; hold after the tree)
   :header-rows: 1

   * - Run
     - Changes on top-reset-1
     - Placed WNS, TNS (ps)
     - After the tree
     - Global route overflow, WNS
     - Cell area (um2)
   * - top-reset-1
     - none
     - -1,619.5
     - -1,607.2
     - 341,859, -3,099.9
     - 13,381
   * - top-local-1a
     - slack-weighted placement
     - -1,192.6, -2,424,242
     - -431.9, hold -99.2
     - 377,878, -1,131.7
     - 14,687
   * - top-local-1b
     - 1a, kept decode modules, column inverters and return selects,
       channel gates
     - -1,179.9, -2,404,818
     - -1,188.2, hold -53.9
     - 269,451, -2,349.2
     - 13,333
   * - top-local-1c
     - 1b, repair price and effort, every column cell's inverter
     - -834.9, -2,219,836
     - -913.2, hold -50.8
     - 258,333, -1,920.3
     - 13,361
   * - top-local-1d
     - 1c without the kept decode modules (RTL of 55af69e)
     - -915.3, -2,278,447
     - -987.1, hold -59.6
     - 387,325, -2,043.2
     - 13,386
   * - top-local-1e
     - 1c and the broadcast chains
     - -524.3, -201,038
     - -755.6, hold -62.3
     - 256,090, -1,314.1
     - 14,244
   * - top-local-1f
     - 1e with the chain cells spread over each pair's width
     - -839.6
     - -1,018.5
     - 249,032, -1,679.8
     - not recorded

The kept decode modules lowered the overflow by a third in both pairs of
runs that differ by them (1a against 1b, 1d against 1c), which is what
their RTL change rests on. The broadcast chains took the placed total
slack down by a factor of eleven: the group memory's request paths no longer
miss at placement. They did not lower the overflow. The chains cross a
mean cut 462 times against 543, and the rest of the strip took the room.
The chain cells clump below each pin channel, where the congestion map of
1e is worst. Spreading them over each pair's width (1f) lowered the
overflow by 3%, within the swing of such runs, and cost 315 ps of placed
slack, so it was not taken.

What still misses in 1e, at placement: the load row's request to the write
merge and the texture port of the sequencer (-524.3 ps, nine gates over
100 um), the scoreboard's free list (-249 ps, 18 gates) and the command
word to slice 3 (-247 ps, 365 um). After the tree the worst is
``rst_core_n`` to the ALU valid clear registers and to slice 3's reset pin
(-755.6 and -516.1 ps, 390 to 520 um from the west edge within one core
period). The global route still overflows by 256,090 tracks, mostly over
the SRAM rows (the router finds 17% of the die over its tracks).

Run e1 of this series (1b without slack-weighted placement) was stopped at
the clock tree once 1b had shown the better placement (-1,179.9 against
-1,413.2 ps). The first builds of 1b and e1 failed in synthesis because
the new module's file was missing from their copies; they were rebuilt.
