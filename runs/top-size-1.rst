top-size-1: the top's cells by unit, and what the north strip can carry
=========================================================================

The top synthesizes to 66,946 cells with 13,817 flops and 10,080 um\ :sup:`2`
of cells (``build/cavy_rf/synth``, RTL of 4f2d637, before the scan flops and
the repairs), where the Cavy-RF requirements (Throughput) expect about
30,000 cells and the Cavy-RF architecture (Floorplan) 40,000 to 50,000. The
placed top holds 94,168 cells, 26,295 of them buffers, and its global route
overflows by 765,303 tracks (top-fp-3). We wanted to know which units make
the size, which of their registers the specification does not ask for, and
how many wires the strip must carry by the specification against the tracks
it has.

We counted the flat netlist's registers by their RTL names, and ran four
trial syntheses in a scratch tree (``build/size_audit``) with the flow's
synthesis script, constraints and slice timing view, changing one thing
each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Flops
     - Cell area (um2)
   * - ``top-synth`` as built
     - 66,946
     - 13,817
     - 10,080
   * - every module kept as a level of hierarchy
     - 73,300
     - 13,829
     - 10,406
   * - registers no longer kept by name (the script keeps every register,
       also constant and equal ones, for the RTL check)
     - 65,944
     - 13,636
     - 9,933
   * - one return register a lane (the RTL before top-place-6a)
     - 66,744
     - 13,289
     - 9,926
   * - both of the last two
     - 65,791
     - 13,108
     - 9,797

Gates of the flat netlist carry no RTL path, so the cells and area per unit
below come from the run with the hierarchy kept. Its module borders stop
some optimisation and cost 6,354 cells, so each unit is about 9% larger
there than its share of the flat netlist. Flops are those of the flat
netlist.

Cells by unit
-------------

.. list-table:: Units of the top against what the specification asks for
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Flops the specification asks for
     - Flops beyond it
   * - Dispatch and accept stage
     - 1,771
     - 353
     - 236
     - 209
     - 144
   * - Five queues
     - 6,965
     - 2,502
     - 1,159
     - 2,214
     - 288
   * - Scoreboard
     - 9,330
     - 520
     - 1,140
     - 392
     - 128
   * - Pick, order, bundle, issue, history, write merge, load issue
     - 8,473
     - 1,401
     - 1,129
     - 1,230
     - 171
   * - Operand selects and bypass (logic only)
     - 2,701
     - 0
     - 265
     - 0
     - 0
   * - Texture fetches and beat register
     - 1,733
     - 683
     - 269
     - 668
     - 15
   * - Export buffer and output register
     - 4,764
     - 2,651
     - 973
     - 2,591
     - 60
   * - Lane request registers (four)
     - 1,444
     - 720
     - 242
     - 720
     - 0
   * - Second request register, window, credits
     - 1,514
     - 725
     - 250
     - 725
     - 0
   * - Grants
     - 3,285
     - 381
     - 424
     - 137
     - 244
   * - Banks: row and store data crossbar, merge registers
     - 15,406
     - 1,200
     - 1,988
     - 1,200
     - 0
   * - Return: return crossbar and return registers
     - 10,287
     - 1,190
     - 1,586
     - 662
     - 528
   * - L2 stages
     - 3,475
     - 1,152
     - 488
     - 1,152
     - 0
   * - Register port and core registers
     - 1,418
     - 303
     - 189
     - 303
     - 0
   * - Reset synchronizers, reset copies, top glue
     - 714
     - 36
     - 68
     - 13
     - 23
   * - Total (without slices and SRAMs)
     - 73,280
     - 13,817
     - 10,406
     - 12,216
     - 1,601

The flops that the specification asks for are counted from its fields and
depths: the 128-bit input register and its sequence numbers, 4 entries in
each of the five queues with a 32-bit wait mask each (181 bits an ALU entry),
32 scoreboard entries of 12 bits, 4 open fetches and the 512-bit beat, the
export buffer of 4 x 512 bits with its 512-bit output register, both lane
request registers (16 x 45 bits each), the store merge registers (16 x 74),
one 32-bit return register a lane with the read pipeline, the L2 stages of
576 bits x 2, and the registers of the register map. For the sequencer's
control we took the RTL's own registers, less the items named below.

The flops beyond the specification, 1,601 in all (12%):

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Why the RTL has it
   * - ``u_return.g_lane.data`` second side and ``east``
     - 528
     - two return registers a lane, one for each half of the strip, so the
       SRAM cycle ORs eight banks rather than sixteen (top-place-6a)
   * - ALU queue entries ``read_first``, ``read_reg``, ``read_valid``
     - 288
     - first bank reads planned at acceptance, so the pick only applies the
       bypass
   * - ``u_grant.second_same_bank``, ``second_same_row``
     - 240
     - lanes compared pairwise a cycle before the rounds, which spent the
       load path's spare cycle
   * - ``u_accept.field_address``, ``field_comp``, ``field_kind``
     - 144
     - the 16 fields decoded ahead of the scoreboard compare
   * - ``u_scoreboard.free_list``
     - 128
     - the four lowest free entries kept one-hot, a cycle ahead
   * - ``u_bundle.same_row``
     - 121
     - row sharing of both ALU heads' sources worked out before the pick
   * - ``u_export.beat_component``
     - 60
     - a copy of the beat's component for each lane's part of the buffer
   * - bits that are constant or equal to others: ``gm_load_latency``
       (20), ``write_row`` (21), ``issue`` (9)
     - 50
     - kept by the synthesis script, which keeps every register
   * - core, slice and fabric reset copies, ``op_valid_clear_q``
     - 23
     - a copy beside each group of loads, so no reset net spans the strip
   * - ``beat_select``, grant hold and ready copies
     - 19
     - local copies of a valid or hold bit

Taken out together, the kept registers and the second return register save
1,155 cells and 709 flops (65,791). The other groups above are a few
hundred flops with their muxes, perhaps 1,000 cells. So the function that
the specification asks for comes to about 64,000 cells in this RTL, and the
copies for timing are not why the top is twice its estimate.

The estimate left out the logic that the specification's own methods need.
The bank and return modules, which are the two crossbars and their
registers, hold 25,693 cells, 35% of the top. Every lane picks its dword out
of 32 (16 x 32 x 32 select terms), and every bank half picks its store
dword out of 16 lanes (32 x 32 x 16). Synthesis builds these from 20,275
gates, most of them wide AND-OR cells. The scoreboard compares 16 fields
with 32 entries at acceptance, 9,330 cells. The data registers that the
specification fixes (export 2,560, L2 1,152, request 1,440, merge
1,200, return 512, texture 512) are 7,376 flops. Counted once, these three
items come to about 40,000 cells, more than the 30,000 and as much as the
lower figure of the plan.

One more item costs cells without function. Of the netlist's 9,588
inverters, 6,109 stand directly after a flop, 9% of all cells. The flops
that the script allows have only an inverted output, and every register
keeps its polarity for the equivalence check, so an inverter follows each
flop whose reader cannot take the complement. The largest groups are the
store merge data (1,024), ``exp_data`` (512) and the second request
register's data (512).

What the strip must carry
-------------------------

The strip is 570.24 um wide and 58.32 um tall. The 16 SRAMs (16.72 x 42 um)
stand in eight pairs from x = 128 to 562 um and block M1 to M4, so a
horizontal wire along the strip meets an SRAM column every 28 um. In the
router's grid a vertical cut offers these horizontal tracks (gcell
capacities of ``build/cavy_rf/grt/reports/grt_gcells.csv``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Track pitch
     - Tracks, cut through an SRAM
     - Tracks, cut between pairs
   * - M2
     - 7 tracks a 0.27 um row
     - 423
     - 1,510
   * - M4
     - 0.048 um
     - 340
     - 1,214
   * - M6
     - 0.064 um
     - 910
     - 910
   * - All
     -
     - 1,673
     - 3,634
   * - Less the quarter kept for detailed routing
     -
     - 1,255
     - 2,726

Over the slices the top has M6 alone in this direction: 3,544 tracks over
the 226.8 um, 3,367 after the 5% kept there, of which the L2 bus takes 576.

By the specification a cut in the middle of the bank row must carry, each
cycle:

.. list-table::
   :header-rows: 1

   * - Signals
     - Wires across the cut
     - Why
   * - lane request address, 16 x 13
     - 208
     - any lane may address any bank (dword interleave)
   * - store data, 16 x 32, and the halves each lane writes, 16 x 2
     - 544
     - as above
   * - return data, 16 x 32
     - 512
     - any lane may read any bank
   * - slice command word
     - 194
     - one word to all four slices from the sequencer at the west end
   * - grant, round and return control; sequencer to group memory
     - about 80
     - round lane mask, hold, row request and target
   * - scan chains of slices 2 and 3, the top's chains, scan enable,
       clocks and resets
     - about 80
     - the test ports stand on the west edge
   * - texture beat, export beat, write data to the slices
     - about 20
     - only their control crosses, since the data runs straight up or down
       above its lane
   * - Total
     - about 1,640
     -

So the specification alone asks for 98% of the raw tracks through an SRAM
column and 131% of what the global router offers there, before any of the
strip's cells are wired to each other. The flow now puts 2,832 wires across
a cut (``reports/net_spans.txt``, mean of the cuts):

::

    group                                nets  cuts
    gm_sram -> gm_return_data           12166   953
    gm_second_request -> gm_store_data  14184   801
    sequencer -> slice:cmd_word          1616   132
    gm_first_request -> gm_grant         2926   132
    gm_grant -> gm_store_data            4032   118
    gm_store_data -> gm_sram             2658    77
    gm_return_control -> gm_return_data  5394    68

.. list-table:: Wires across a cut, specification and flow
   :header-rows: 1

   * - Group
     - Specification
     - top-fp-3 (the flow as it stands)
   * - return crossbar
     - 512
     - 953
   * - request crossbar
     - 752
     - 836
   * - grants and pair comparisons
     - about 40
     - 177
   * - slice command word
     - 194
     - 179
   * - store data registers to their banks
     - 0
     - 77
   * - export and texture, write data
     - about 20
     - 115
   * - return control
     - about 20
     - 68
   * - scan, clocks, resets
     - about 80
     - 337
   * - other
     - about 20
     - 90
   * - Total
     - about 1,640
     - 2,832

The return crossbar takes 441 wires more than one word a lane, because each
lane has two return registers and synthesis builds each OR tree its own way
(top-rtl-1). The pair comparisons take all 16 lanes' bank and row bits to
one place. The scan chains cross because they are stitched by place over
registers that the lane columns spread along the strip. At the columns
through an SRAM the router asked for a median of 4,872 tracks, about 1,960
of them the SRAMs' blockage and 420 the share kept back, where 3,634 exist.

Architecture options
--------------------

None of these was implemented. Their wire counts are the specification's, at
the middle cut, against the 1,255 tracks through an SRAM column.

.. list-table::
   :header-rows: 1

   * - Option
     - Wires across the strip
     - Against capacity
     - Cycles and throughput
   * - As specified now
     - 1,640
     - 131%
     -
   * - A\. Bank b above lane b, with at most 4 dwords a cycle each way across
       a cut
     - 1,010
     - 80%
     - a load keeps 9 cycles only while at most 4 lanes a direction cross
       any cut; a reversed or rotated pattern (lane l to bank 15 - l, or a
       base that is not a multiple of 16 by more than 4) takes a second
       round, 10 cycles; banks 0 to 3 take the sequencer's 120 um
   * - B\. Store data in two halves
     - 1,384
     - 110%
     - loads unchanged at 9; a store completes a cycle later; with the read
       moved to the cycle of the second half a store still holds its bank
       two cycles, else three (store rounds one every three cycles)
   * - C\. Bank output register before the lane select
     - 1,640
     - 131%
     - no fewer wires; 1,024 more flops; load latency 10 against the limit
       of 9, unless the round register or the return register goes, which
       reopens the grant timing (first review, 6) or the row held for room
       (second reading, R2)
   * - D\. Both crossbars on M6 over the slices, repeaters in the channels
     - 376 in the strip; 1,840 of 3,367 over the slices with the L2 bus
       (2,365 at the flow's present counts)
     - 30%; 55% (70%)
     - none, if the SRAM-to-return and request hops meet the cycle at about
       330 ps/mm (top-place-6 found the return registers passing by 88 ps
       at that rate); otherwise C's extra cycle
   * - E\. Strip as tall as the 12 um channels allow: die 578.88 x 289.44 um,
       channels 11.52 um, strip 62.64 um
     - 1,640
     - 113% of 1,457
     - none, but the top's utilization falls from 56.9% to 50.5%, under
       the 57% start target
   * - B and E
     - 1,384
     - 95% of 1,457
     - as B and E, with no tracks left for the strip's own wiring
   * - B and D
     - 376 in the strip; 1,584 over the slices
     - 30%; 47%
     - as B

A helps only when the crossing width is cut. With every bank above its own
lane and full width the middle cut still carries 16 lanes each way, since
any lane may address any bank. With 4 dwords each way an aligned unit-stride
access crosses nothing, and one that is rotated by 5 to 11 lanes takes two
rounds. The specification would then have to count a crossing conflict with
the bank conflicts, and the sequencer would move off the west end, where its
pick and free count already miss by 50 to 59 ps at 330 ps/mm.

D puts the wires where the tracks are. Over the slices M6 is used at a
median of 1,439 of 3,545 tracks today, the L2 bus included. Repeaters can
only stand in the strip or the three 8.64 um channels, so every hop spans
one slice (about 145 um), as the L2 hops do. Up to 3,800 repeaters (about
390 um\ :sup:`2`) would go into channels of about 1,470 um\ :sup:`2` of rows
each. The long edges must be nets of the RTL's own that the layout can hold
to M6 and M7, for example a west and an east word for each lane (the two
return registers of today) and one request bus for each lane, or synthesis
rebuilds the trees across the banks as it did in top-rtl-1.

E gains only 270 tracks through an SRAM column, because the 2:1 die must
widen by twice what the strip grows and the channels may grow by 2.9 um
each at most. A shorter top would do the reverse: dropping the extras above
shrinks the strip at 57%, with fewer tracks still.

Not run: placement and routing of any option, whose wire counts are by hand
from the specification; the bench and equivalence on the trial RTL (one
return register a lane is the RTL that passed the bench before
top-place-6a); a count by unit of the placed database, whose repair buffers
carry no RTL path (the signal groups of ``net_spans.txt`` stand in for it).
