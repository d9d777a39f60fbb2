slice-route-2: the slice routed in the flow's own folder
========================================================

Run ``make -f flow/slice.mk slice-ir`` on commit af85f51, whose RTL reads
the temporaries in two levels (commit a70fe7a), with the flow of
slice-rtl-4: the 0.288 um gap between the SRAMs of a column, a buffer on
each scan output after the stitch, ``scan_en`` over two core cycles,
global route with repair, detailed route, the timing ECO, the final
database and the IR estimate. Then ``make slice-views`` wrote the views
for the top into ``build/cavy_rf/slice_views``. Databases:
``build/cavy_slice/{synth,floorplan,place,cts,grt,route,eco,final,ir}``.

Every stage reproduced slice-rtl-4 to the last figure: 66,527 cells from
synthesis (10,545 um2, 11,468 um2 with scan flops), outline 135.936 x
226.80 um at 56.9%, placement at +37.9 ps, the tree at 433 to 454 ps with
21 ps of skew, 254 tracks of overflow at global route, no router
violations, and the ECO from -76.1 to -61.8 ps.

Sign-off, ``signoff run signoff/cavy_slice.toml --only slack,electrical
--out build/cavy_slice_runs/route-2/signoff``::

  PASS  electrical   13 of 13 items passed, 531 s
  FAIL  slack        30 of 36 items passed, 532 s
          fail setup/func/SS: -0.040553 ns (at least 0), wr_load to u_buffer.u_write.u_gate.u_icg/ENA; 3 of 39162 endpoints miss, by 0.07001 ns in all
          fail output_setup/func/SS: -0.0342 ns (at least 0), u_banks.u_bank3_lanes23.u_macro/rd_out[44] to gm_req_data[108]; 6 of 2321 endpoints miss, by 0.1102 ns in all
          fail hold/func/FF: -0.007887 ns (at least 0), wr_data[52] to u_buffer.u_write.data_out[52]$_DFF_P_/D; 35 of 39162 endpoints miss, by 0.07742 ns in all
  figures: period_ns=0.74 setup_slack_ns=-0.040553 hold_slack_ns=-0.007887

The causes are those of slice-rtl-4, at the budgets of ``wr_load``,
``wr_data`` and ``gm_req_*``; the record of that run gives them. The IR
estimate (``ir/ir_drop.txt``) reads 83 mW and a worst drop of 12.65% on VDD
and 4.51% on VSS, fed only where the top's M8 straps cross the slice; the
implementation notes ("Static IR drop") give the cause and the spacing of
feeds that the slice needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1 (one-level read)
     - slice-route-2
   * - WNS at placement (ps, ideal clocks)
     - +30.0
     - +37.9
   * - Overflow at global route (tracks)
     - 72,534
     - 254
   * - Router violations
     - 32,278, unrouted nets
     - 0
   * - Setup, sign-off (ps)
     - not routed
     - -40.6 at SS (3 ends), outputs -34.2 (6 ends)
   * - Hold, sign-off (ps)
     - not routed
     - -7.9 at FF (35 ends)
   * - Final cells, area (um2)
     -
     - 90,246, 13,425
   * - SLVT share
     - 9.0% at global route
     - 6.5%
   * - IR drop estimate, VDD / VSS
     -
     - 12.65% / 4.51%

Sign-off's power and IR checks could not judge (``--only power,ir --out
build/cavy_slice_runs/route-2/signoff-ir``)::

  ERROR power        0 of 1 items passed, 1080 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL ALU operands match no wavefront's oldest undelivered bundle (test workload, core cycle 399, time 295000), after: slot 1 lane 0: expected a0140002, got 00000000

The gate-level check (``--only gatesim``) passed all 11 bench runs on the
synthesized netlist and failed all 11 on the final one, and the
equivalence check (``make -f flow/checks.mk equiv-slice``) proved the
placed database equal to the RTL but not the database after the tree::

  Found difference for PO: u_banks.u_bank0_lanes01.u_macro.clk (index 0)
  diagnosis: points that differ, with registers paired by name or behaviour (8): u_banks.u_bank0_lanes01.u_macro.clk, ...

All eight SRAMs had been hung on leaf nets behind clock gates, so they were
clocked only while a gate was open. The timing above is therefore that of
a netlist that does not work, and slice-route-3 repeats the run with the
SRAM clocks on ungated leaves. This database was not kept; the views it
wrote into ``build/cavy_rf/slice_views`` were replaced by those of
slice-route-3.
