top-release-1: the top's first GDS and whole sign-off run
==========================================================

Run ``make top-final`` on commit 4fcff61, which lets the top's detailed route
and final stage run while ``signoff/pending`` lists the global route
overflow, and then ``signoff run signoff/cavy_rf.toml -j 6 --record`` on
its database. The overflow has survived three different attempts (the
return chains of top-chain-1 to top-chain-5, the lane columns with narrow
pin channels of top-fp-1 to top-fp-3, and the split store data of
top-split-1 to top-split-4), so the top goes on to GDS and to sign-off from
the best database there is, as the project's rules allow, while the
overflow stays listed.

The edit to ``flow/top.mk`` reran the top from synthesis. Every stage
repeated top-split-4 to the last figure: placed WNS -1,554.3 ps, tree
hold -66.0 ps, global route overflow 398,477 tracks.

Detailed route and final stage
------------------------------

The router stopped after its first pass, in 7 minutes 21 seconds, with
every net routed::

  [WARNING DRT-9910] 735121 violations are left after 0 rounds; this layout does not close.

The stage report timed the route with placement wires (setup -1,577.9 ps,
hold -66.0 ps at SS), and the final report stopped at the flow's
extraction after writing the DEF and netlist::

  [ERROR RCX-0577] 50430 faults of the layout; no parasitics are kept.

The GDS merge then ran, with the slice's routed GDS, so the top has a GDS
for the first time (470 MB, SRAM cells empty).

Sign-off
--------

The whole run took 81 minutes and ended ``SIGNOFF FAIL``: 11 checks passed
(lock, size, placement, grid, design, bench, macros, coverage, mutants,
corners, goals) and 18 failed. Sign-off's own extraction read the layout,
so the timing checks ran on it.

.. list-table:: Failing checks
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Report line (shortened)
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - ``ERROR: Cannot add cell `\l2_repeater_0' because a signal with the
       same name was already created``: the netlist reader refused the
       final netlist, where the L2 repeaters and the scan enable tree's
       buffers drove nets of their own names (1,668 names in all)
   * - sdc, clocks, constrained, exceptions
     - ``openroad had not finished after 60 minutes``, on the audit of
       func at SS
   * - slack
     - setup -2,737.8 ps at SS (``second_address[43]`` to
       ``g_pair[0].pair_take[15]``, 7,721 of 33,134 endpoints), hold
       -83.2 ps at SS and -81.2 ps at FF, ``l2_out`` output -336.7 ps,
       and the slices' clock pins -6.9 ps against the minimum period of
       746.9 ps in the slice's timing view
   * - electrical
     - slew over its limit at 5,756 pins at SS (worst 2.775 ns at the scan
       enable tree), capacitance at 33 pins
   * - parasitics
     - 9,864 of 107,145 loaded nets with no or partial parasitics: the
       8,196 ALU edge nets of ``alu_operand``, ``alu_result`` and
       ``alu_res_valid``, which join a top pin to the slice pin under it
       with no wire, and the 1,668 nets that bore their drivers' names, whose
       parasitics the timer could not match
   * - routing
     - 45 of 49 rule items, such as 6,039 cut shorts on V6 and 7,327 cut
       spacing markers on V3
   * - drc
     - 11 of 14 rules in the 337 windows the deck ran on, such as 15,856 V6
       spacing and 13,802 M4 spacing markers
   * - lvs
     - 472 shorts, such as ``_014299_`` to ``alu_op_valid[0]``
   * - levels
     - ``cavy_slice: no run of its own has judged this GDS``: the slice was
       rebuilt after slice-signoff-3 with the same DEF and netlist, and its
       GDS differs from the signed one only in the date in its header

Diagnosis and what followed
---------------------------

The routing, drc, lvs, parasitics, electrical and slack items come from the
route itself, which is dense with shorts, and from the placement, which
misses the clock by far. They stay open in ``signoff/pending`` until the
strip routes. The seven checks that could not read the netlist met a
fault of the flow, fixed in commit d8dcc42: nets now carry names apart
from the instances that drive them. A rebuild of the slice with that commit
gave the same DEF and netlist as before.

The top was then rebuilt at d8dcc42 in a build of its own, to the same
figures (placed WNS -1,554.33 ps, overflow 398,477, 735,121 violations), and
the checks that had not run were run on it alone (``signoff run --only``):

.. list-table:: Checks on the rebuilt database
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Report line (shortened) and what followed
   * - rtl, equiv, gatesim, power
     - pass
     - equivalence compared with ``scan_en`` at 0; 142.3 mW, from the
       activity of a run without cell delays (an estimate, since the
       SRAMs' and slices' power is only what their views state)
   * - structure
     - fail
     - ``4 unread inputs``: ``disp_clause[127:126]`` are reserved and
       ``reg_addr[1:0]`` are ignored by the specification; listed under
       ``[[allow]]`` (commit 05ee7d0), and the check passes with them
   * - crossings
     - fail
     - ``1236 crossings with no [[crossing]] entry``; entries for the
       register port's handshake, its held data, the reset pins and the
       slices' scan inputs were added (05ee7d0), and the check then found
       the first flop of the core and fabric reset synchronizers feeding the
       reset copies. That is a real fault, fixed in 55af69e (a third flop).
       On a rebuild with that RTL (top-reset-1) the check passes, 8 of 8
       items
   * - ir
     - fail
     - ``drop/VDD: 29.152 % (at most 2)``, ``drop/VSS: 29.7 %``: up to
       204 mV in the channels, worst at their south ends, and 70 mV in the
       strip; listed in ``signoff/pending``. In channel 0 the M8 pieces of
       the die grid run from x = 138.6 to 142.2 um and the slices' M8
       straps end at their 1.08 um halo (137.0 um), so the two do not meet,
       and the channel's cells are fed only from the strip, down a 1.6 um
       M9 strap of 270 um
   * - sdc, clocks, constrained, exceptions
     - not judged
     - the audit ran past its time-out again; the top's time-outs are
       doubled (patience 6, commit b4d73db) and the items are listed

Not run or not judged: the timing audit of sdc, clocks, constrained and
exceptions (time-out in both runs). The whole run's figures are in
``runs/signoff.csv``.

top-reset-1
-----------

The RTL of 55af69e (a third flop in each reset synchronizer, nine flops in
all) taken through the same flow to GDS in a build of its own gave placed
WNS -1,619.5 ps, -1,607.2 ps and -63.0 ps of hold after the tree, 341,859
tracks of overflow and 666,595 violations after the router's first pass,
against -1,554.3 ps, 398,477 and 735,121 before. The change is too small to
move the strip's figures by itself, so the difference is the placement's
usual swing. ``signoff run --only crossings,structure`` on it passes both
checks.

top-grid-1
----------

Commit a16aa36 joins each row of M8 straps below the strip across the die
(``flow/top/pdn_bridges.tcl``), so that the channels' pieces meet the
slices' straps. The top rebuilt to GDS in a build of its own placed and
routed as top-reset-1 to the last figure (placement does not see M8), and
``signoff run --only grid,ir`` on it gave::

  PASS  grid         7 of 7 items passed, 62 s
  fail drop/VDD: 6.4913 % (at most 2), 45.4 mV at max_length2677 (58.617, 236.79)
  fail drop/VSS: 8.1173 % (at most 2), 56.8 mV at u_group_memory.u_banks.merge_pending[14]$_DFF_P_ (571.617, 284.58)

.. list-table:: Worst static drop (mV)
   :header-rows: 1

   * - Rail
     - Channels before
     - Channels after
     - Strip before
     - Strip after
   * - VDD
     - 204
     - 38.7
     - 70
     - 45.4
   * - VSS
     - 208
     - 30.4
     - 59
     - 56.8

The channels now fall within the strip's range, and the strip sets the
figure: its cells hang on 0.12 um M5 strap pairs every 5.4 um, fed from M8
only every 40 um for each rail. That is the next fix of the grid, which
must weigh each extra strap against the strip's overflowing tracks.
