slice-close-1: port budgets, SRAM clock buffers, SRAM output buffers, feeds every 5.7 um
==========================================================================================

The whole sign-off of slice-route-3 failed structure, slack, clocks and ir.
This run closes them on a full rebuild of the slice from synthesis (the SDC
changed), with ``make -f flow/slice.mk slice-ir`` and ``make slice-views``.
Databases: ``build/cavy_slice/{synth,...,final,ir}``, views in
``build/cavy_rf/slice_views``, sign-off in
``build/cavy_slice_runs/close-1/signoff``.

Before, from the whole sign-off of slice-route-3::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  slack        30 of 36 items passed
          fail setup/func/SS: -0.040556 ns (at least 0), wr_load to u_buffer.u_write.u_gate.u_icg/ENA; 3 of 39162 endpoints miss
          fail output_setup/func/SS: -0.026763 ns (at least 0), u_banks.u_bank3_lanes23.u_macro/rd_out[55] to gm_req_addr[119]; 8 of 2321 endpoints miss
          fail hold/func/FF: -0.005805 ns (at least 0), wr_data[37] to u_buffer.u_write.data_out[37]$_DFF_P_/D; 55 of 39162 endpoints miss
  FAIL  clocks       6 of 10 items passed
          fail port_skew/func/SS/clk_core: 0.081453 ns (at most 0.037), u_banks.g_bank[2].read_pending$_DFF_P_/CLK at 0.518, mean 0.4366; 18 of 12672 port registers over
          fail slew/func/TT: 179.29 ps (at most 60), u_banks.g_bank[2].read_pending$_DFF_P_/CLK; 73 of 12672 pins over
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.3929 % (at most 1), 23.7 mV at clkbuf_leaf_106_clk_core (48.303, 222.21)
          fail drop/VSS: 2.034 % (at most 1), 14.2 mV at u_banks.u_bank1_lanes01.u_macro (9.44, 162.192)

``test_mode`` is unread because it only bypasses reset synchronizers, and
the slice has none: the top drives each slice's ``rst_core_n`` from a
register and selects its own reset port for it in test mode. It is listed
under ``[[allow]]`` with that reason.

The clock misses came from ``flow/slice/cts_repair.tcl``, which hung each
SRAM clock pin on the leaf net of the nearest register. The leaf buffers are
BUFx4s sized for a few registers, and with an SRAM 15 to 53 um away (two
SRAMs on opposite columns on one leaf, ``clkbuf_leaf_118``) their registers
were clocked up to 82 ps late with 179 ps of slew. Each SRAM now gets a
BUFx8 of its own beside its clock pin, fed from the net that feeds that
leaf buffer. The tree: 356 to 373 ps, 17 ps of skew, and its repair ended
at +3.5 ps setup and +4.3 ps hold (slice-route-3: -37.0 and +1.1).

The port budgets of ``wr_load``, ``wr_data`` and ``gm_req_*`` were cut from
the top's placed paths (run top-fp-3), whose registers stand in the strip
above each slice: 500 to 440 ps in and 180 to 140 ps out. The derivation
and what the top must then meet are in the implementation notes ("Slice
port budgets"). The ECO also repairs hold at the ``wr_data`` pins with 20
ps less minimum delay, since its two-corner session reads them about 11 ps
better than sign-off.

The new budgets changed synthesis and placement, and the routed slice came
out worse elsewhere: the ECO ended at -95.8 ps (TNS -1,716 ps), with
``gm_req_addr[97]`` at -103 ps, operand paths from the bank data registers
of lane 0 at -70 ps, and one net over the slew limit. The worst nets were
SRAM outputs routed far around the column edges (``rd_out[33]`` of bank w,
lanes 2 and 3: 370 um for a span of about 150 um, 280 ps of wire). A first
try with ``repair_design -max_wire_length 100`` in the ECO buffered 900
nets and ended at -243.6 ps. The kept fix puts a buffer at the SRAM pin of
each output net routed longer than 150 um (129 nets), ahead of the repair.

The top's grid gets six more M8 straps of each rail over every slice, one
every 40/7 um, so each slice strap is fed at 39 heights, 975 points a rail
(``flow/top/pdn.tcl``, feed points in the sign-off configuration). The top's
floorplan with that grid was built in ``build/cavy_rf_runs/pdn-2`` (run
top-pdn-2): ``check_power_grid`` finds both rails connected, the pdn step
gives the same warnings as before (55 PDN-0110, 49 PDN-0195), and ``make
check-floorplan-top`` passes 9 of 9. The supply shapes over a slice touch
22.6% of the M6 tracks (8.1% before) and 4.7% of the M7 tracks (unchanged).

Flow figures: global route overflow 325 tracks (392), router violations 0,
ECO from -159.6 to -18.5 ps (TNS -326 ps) with 1,512 hold buffers, final
report at SS -25.2 ps (4 ends, ``gm_req_data[70]``), 90,770 cells, 13,521
um2, 7.4% SLVT. The IR estimate (``ir/ir_drop.txt``, 82.5 mW at TT) reads
1.15% on VDD and 1.13% on VSS, worst at the row ends beside the east SRAM
column.

Sign-off, ``--only structure,slack,clocks,ir,exceptions,electrical --out
build/cavy_slice_runs/close-1/signoff``::

  PASS  structure    7 of 7 items passed, 49 s
          note: unread inputs that are listed: 1
  PASS  electrical   13 of 13 items passed, 408 s
  PASS  slack        36 of 36 items passed, 409 s
  PASS  exceptions   3 of 3 items passed, 1442 s
  FAIL  clocks       9 of 10 items passed, 1442 s
          fail port_skew/func/SS/clk_core: 0.042283 ns (at most 0.037), u_buffer.g_bank[1].g_entry[0].u_entry.data_out[16]$_DFF_P_/CLK at 0.4063, mean 0.3641; 14 of 12672 port registers over
  PASS  ir           2 of 2 items passed, 1940 s
  figures: period_ns=0.74 setup_slack_ns=0.005763 hold_slack_ns=0.00705

The IR items read 0.681% on VDD (4.77 mV at ``input312``, 21.978, 1.35)
and 0.653% on VSS (4.57 mV at ``clkbuf_sram_2``), at the 975 points of
each rail. Setup is worst at SS on ``cmd_word[167]`` (+5.8 ps), hold at FF
(+7.0 ps). The multicycle path on ``scan_en`` (the SDC's lines 84 and 85)
rests on the written proof in the SDC comment and the implementation notes
("Scan"), since neither testbench ever changes ``scan_en`` between clock
edges, so an assertion there would never fire.

Left open: port skew at SS, 42.3 ps against 37 ps on 14 registers of the
write buffer entries behind their clock gates. Clock slew and port skew at
TT and FF pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-3
     - slice-close-1
   * - structure
     - fail (``test_mode`` unread)
     - pass (listed)
   * - Worst setup, SS (ps)
     - -40.6 (3 ends, ``wr_load``), outputs -26.8 (8)
     - +5.8
   * - Worst hold, FF (ps)
     - -5.8 (55 ends, ``wr_data``), TT -0.3
     - +7.0
   * - Port skew at SS, TT (ps)
     - 81.5 (18 over), 51.4 (2 over)
     - 42.3 (14 over), within 37
   * - Clock slew at TT (ps)
     - 179.3 (73 pins over 60)
     - 49.3
   * - Static drop VDD, VSS
     - 3.39%, 2.03%
     - 0.68%, 0.65%
   * - Flow's final report at SS (ps)
     - -72.2
     - -25.2 (4 ends)
   * - Overflow at global route (tracks)
     - 392
     - 325
   * - Router violations
     - 0
     - 0
   * - Final cells, area (um2)
     - 92,742, 13,615
     - 90,770, 13,521

Not run: the other sign-off groups (the integrator runs a whole sign-off),
the scan shift simulation of the new netlist (``make scan-shift-slice``;
the scan shift testbench is unchanged), the top beyond its floorplan with
the new grid and views, and the top's own IR drop with the new straps.
