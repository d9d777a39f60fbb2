slice-route-3: SRAM clocks on ungated leaves, the slice's final database
=========================================================================

slice-route-2 showed that the final netlist did not work: all eight SRAMs
had been hung on leaf nets behind clock gates. ``flow/slice/cts_repair.tcl``
took the leaf of the nearest register whose clock net a buffer drives, and
the tree buffers the gated branches too. It now traces each leaf back
through its buffers and takes it only if it reaches ``clk_core`` without a
clock gate; the eight SRAMs went to leaves 15 to 53 um away. Run ``make -f
flow/slice.mk slice-ir``, then ``make slice-views``, on the tree of
slice-route-2 with that fix. Synthesis, floorplan and placement were reused
(unchanged inputs). Databases: ``build/cavy_slice/{cts,grt,route,eco,
final,ir}``, views in ``build/cavy_rf/slice_views``.

The equivalence check of the final database now passes::

  equiv: cavy_slice 6_final.odb: exit 0 after 14 s, Verdict: EQUIVALENT (exit 0)

The tree is the same (433 to 454 ps, 21 ps of skew), and its repair ended
at -37.0 ps, TNS -46.5 ps, hold +1.1 ps. Global route overflowed by 392
tracks (M2 33, M3 171, M4 45, M5 143), and the detailed router went from
25,641 violations to 11 in its first pass and to none. The ECO took TNS
from -440 to -375 ps at -60 ps of slack, with hold at +5.0 ps in its
two-corner session. Final: 92,742 cells, 13,615 um2, 7.0% SLVT.

Sign-off, ``--only slack,electrical --out
build/cavy_slice_runs/route-3/signoff``::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        30 of 36 items passed, 420 s
          fail setup/func/SS: -0.040556 ns (at least 0), wr_load to u_buffer.u_write.u_gate.u_icg/ENA; 3 of 39162 endpoints miss, by 0.05089 ns in all
          fail output_setup/func/SS: -0.026763 ns (at least 0), u_banks.u_bank3_lanes23.u_macro/rd_out[55] to gm_req_addr[119]; 8 of 2321 endpoints miss, by 0.1095 ns in all
          fail hold/func/FF: -0.005805 ns (at least 0), wr_data[37] to u_buffer.u_write.data_out[37]$_DFF_P_/D; 55 of 39162 endpoints miss, by 0.1207 ns in all
  figures: period_ns=0.74 setup_slack_ns=-0.040556 hold_slack_ns=-0.005805

(Hold at TT misses by 0.3 ps on one end, and mode shift repeats the hold
misses.) The misses are the three port budgets of slice-rtl-4, with the
same causes: ``wr_load`` into the write register's clock gate, ``gm_req_*``
from the lowest SRAMs to the north edge, and the ``wr_data`` window. Every
internal path meets at every corner.

The IR estimate (``ir/ir_drop.txt``) reads 83.7 mW, 12.65% on VDD and
4.52% on VSS with the feeds of the top's M8 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-2
     - slice-route-3
   * - Equivalence of the final database
     - not equivalent (SRAM clocks)
     - equivalent
   * - Overflow at global route (tracks)
     - 254
     - 392
   * - Router violations
     - 0
     - 0
   * - Setup, sign-off at SS (ps)
     - -40.6 (3 ends), outputs -34.2 (6)
     - -40.6 (3 ends), outputs -26.8 (8)
   * - Hold, sign-off at FF (ps)
     - -7.9 (35 ends)
     - -5.8 (55 ends)
   * - Final cells, area (um2)
     - 90,246, 13,425
     - 92,742, 13,615

Sign-off's power and IR checks ran on this database (``--only power,ir
--out build/cavy_slice_runs/route-3/signoff-ir``); the workload now runs on
the final netlist::

  PASS  power        3 of 3 items passed, 1595 s
  FAIL  ir           0 of 2 items passed, 1867 s
          fail drop/VDD: 3.3929 % (at most 1), 23.7 mV at clkbuf_leaf_106_clk_core (48.303, 222.21)
          fail drop/VSS: 2.034 % (at most 1), 14.2 mV at u_banks.u_bank1_lanes01.u_macro (9.44, 162.192)
  figures: power_mw=74.986

The worst VDD spot lies 33 um above the highest VDD feed: the top's M8
straps feed each rail only every 40 um, and the implementation notes
("Static IR drop") give the spacing that the slice needs. Not run: the
other sign-off groups, the top with these views.
