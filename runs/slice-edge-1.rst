slice-edge-1: wires along the SRAM column edges
================================================

After the SRAM was scaled to each corner (slice-derate-1), sign-off of the
slice failed on three items (slice-signoff-6)::

  fail output_setup/func/SS: -0.090787 ns, u_banks.u_bank3_lanes01.u_macro/rd_out[30]
       to gm_req_addr[30]; 40 of 2321 endpoints miss
  fail setup/func/SS: -0.058083 ns, u_banks.g_bank[1].u_data.data_out[5]$_DFF_P_/QN
       to u_lane0.g_slot[3].u_operand.data_out[5]$_DFF_P_/D; 23 of 39162 endpoints miss
  port skew 55.7 ps at 36 port registers (lane 3's result registers); slew
  373 ps at rebuffer8986/A and 349 ps at rebuffer18964/A

Cause
-----

Each of these paths runs north and south right beside an SRAM column, and
each has one net that the router took far round. On ``gm_req_addr[30]`` a
BUFx6f at (24.5, 93.4) um drives 49.9 fF to the next buffer 73 um north, a
wire delay of 116 ps and a slew of 346 ps (the second slew pin). The bank
data path to lane 0's operands has the same on 75 um at x = 21 um (the
first slew pin). Lane 3's result registers stand in a strip 6 um wide
against the east column, and the root net of their gated tree, 93 um from
end to end, was routed 243 um long, so the registers were clocked 20 to 59
ps after the mean.

Among the nets over 20 um of the final slice, those routed more than 1.8
times their span gather at the column edges: 44 of 1,604 at x = 20 to 30 um
and 190 of 1,882 at x = 110 to 120 um, against 0 to 14 per 10 um elsewhere.
Beside a column the SRAM pin wires take most of the tracks, and the placer
had packed cells against the edge: 14,221 hold buffers in all, 7,499 of them
in the 10 um strips at x = 20 and x = 110 um, many in chains that end at the
SRAM write data pins (about 70 for each ``wd_in`` bit of a column of four
SRAMs) and at the lane and write registers there. Timed at FF with the
corner's own SRAM figures, hold at the write data pins of the routed slice
had at least +52 ps to spare. The flow's sessions time SS and FF
together and held the SRAM inputs to the SS hold check (80 ps) at FF too,
so the tree stage put seven buffers where three serve.

Variants
--------

Each variant was built from synthesis to the final database in a worktree
of its own (four threads each). A has only the constraint change. The
others add to A a lower cell density beside the columns.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Hold buffers at the tree
     - Overflow after global route
     - Flow's report, final (WNS / TNS)
     - Cells, utilization
   * - slice-derate-1
     - (before)
     - 11,456
     - 528
     - -134.6 / -5,479 ps
     - 98,894, 66.2%
   * - A
     - SRAM hold check of FF in the flow's sessions
     - 7,057
     - 625
     - -82.7 / -2,041 ps
     - 92,979, 64.9%
   * - C
     - A, and a soft blockage of 40% density 8 um wide beside each column,
       removed after global placement
     - 4,553
     - 945
     - -53.7 / -881 ps
     - 91,018, 64.0%
   * - D
     - A, and a soft halo of 4.32 um
     - 5,661
     - 294
     - -68.6 / -1,088 ps
     - 91,204, 64.3%
   * - F
     - A, and a soft halo of 6.48 um
     - 4,735
     - 456
     - -33.4 / -176 ps
     - 90,787, 64.2%
   * - G
     - as C, 12 um wide
     - 5,225
     - 250
     - -75.7 / -589 ps
     - 90,611, 64.2%

C was first built with the blockage kept to the end, which gave -31.4 ps,
but DEF cannot hold a soft blockage with a density: the picture step and
sign-off's export refused the DEF (the stage passed all the same, which is
now fixed). Removed after global placement it gave -53.7 ps. The overflow
column does not follow the timing; the detours do. In F, 14 and 42 nets
beside the two edges are routed more than 1.8 times their span (44 and 190
before), and the slice holds 8,036 hold buffers (14,221).

Sign-off ``--only slack,clocks,electrical`` on F (four cores): clocks and
electrical pass, every output meets its budget, hold +6.2 ps, and setup
misses by 10.0 ps on 12 command word inputs, each behind a hold buffer that
the ECO's hold repair had added::

  fail setup/func/SS: -0.010024 ns (at least 0), cmd_word[152] to
       u_command.command[152]$_DFF_P_/D; 12 of 39162 endpoints miss

The ECO times both corners in one session, and there these inputs read
+44.6 ps where one corner gives -10.1 ps. With hold repair keeping 20 ps of
setup (H, the ECO alone on F's routed database) they read +12.6 ps at SS,
with the worst hold +8.2 ps at FF, timed one corner at a time.

Two other ideas were tried on variant A's routed database and dropped. A
higher price of area in the ECO's repair claimed -43 ps and came out at
-179 ps after the incremental route, and sizing alone at that price at
-190 ps: the new and moved cells' nets were routed round the column edges
again.

Fix
---

The constraints split the SRAM's check derate (FF's hold check, SS's setup
check in the flow's sessions), the slice keeps a soft halo of 6.48 um with
the rows still cut at 2.16 um, and the ECO's hold repair keeps 20 ps of
setup. The floorplan check now refuses cells inside the rows' cut and
counts the cells inside a wider soft halo (845 in F).

Result
------

The fix was committed (9c6468d to 2bf8c89) and the slice rebuilt from
synthesis with ``make top-final`` on four threads. Its routed DEF is the
same file as variant F's; the ECO with the setup margin then gave what H
gave. The whole sign-off run slice-signoff-8 (73e889c, which only removes
the pending rows of the three items) ends::

  PASS  slack        36 of 36 items passed, 631 s
  PASS  clocks       10 of 10 items passed, 2037 s
  PASS  electrical   13 of 13 items passed, 625 s
  PASS  drc          4 of 4 items passed, 1876 s
  PASS  ir           2 of 2 items passed, 3058 s
  SIGNOFF PASS cavy_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice-signoff-6
     - slice-signoff-8
   * - Setup, SS
     - -90.8 ps (output), -58.1 ps (register)
     - +5.5 ps (``gm_req_data[112]``), +13.1 ps (register)
   * - Hold, FF
     - +4.0 ps
     - +6.3 ps
   * - Port skew, SS
     - 55.7 ps (limit 37)
     - 22.2 ps
   * - Slew over the limit
     - 2 pins
     - none
   * - Static IR drop, VDD
     - 0.81%
     - 0.79%
   * - Cell area
     - 14,157 um2
     - 13,569 um2

The flow's own report of the final database reads -35.4 ps on 10
``gm_req`` outputs, which sign-off meets; the difference is the output
delay's reference pin, as in slice-derate-1. The row of ``signoff/pending``
for the flow's routed slack now holds that figure.

Not run here: the other sign-off checks on the variants, and any variant
on the top. The cause of a detour was read on three nets; the census of
detours counts nets by the centre of their pins and is no proof that every
slow net lies at an edge.
