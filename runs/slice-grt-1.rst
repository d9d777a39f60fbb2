slice-grt-1: clock tree and global route of the placed slice
=============================================================

Run ``make slice-grt`` on the tree of commit 4422bd7 with the new stages
(``flow/slice.mk``: ``slice-cts``, ``slice-grt``; hooks
``flow/slice/cts.tcl``, ``cts_repair.tcl``, ``grt.tcl``,
``grt_report.tcl``). The placement is the one of slice-place-1, rebuilt
unchanged (82,165 cells, 60.4%, +34.5 ps). Databases:
``build/cavy_slice_runs/grt-1/{cts,grt}``.

The tree is built with clock wires estimated on M5, a list of LVT BUFx4 to
BUFx12 and a skew limit of 25 ps, with the eight SRAM clock pins taken off
it and hung afterwards on the leaf net of the nearest register (2 to 6 um
away). Latency 331 to 350 ps, skew 19 ps. The repair after the tree, with
the SDC read again against the tree, a hold margin of 5 ps and 10 ps more
at the SRAMs, took the slack from -393 ps (clock-gate enables: the gates sit
about 200 ps earlier in the tree than their registers) to -20.1 ps, TNS
-227 ps, hold +7.7 ps, with 6,627 hold buffers (16,755 buffers in all).
Global route ran without the incremental repair, to judge this placement.

Global route, layer adjustment 0.25 on M2-M5 (``reports/grt_overflow.txt``)::

  layer    capacity      usage    use%  overflow gcells_over
  M2        1374228    1145961   83.4%      1867      1484
  M3        1475136    1398562   94.8%     24547     17542
  M4        1104480     927743   84.0%      2891      2438
  M5        1106352     939959   85.0%     22915     18274

The router's summary: 55% of the die asks for more than detailed routing can
fill, up to 141% near (16.0, 52.4) um.

The overflow is vertical (M3 and M5). The picture
(``grt/5_1_grt_congestion.png``) shows three causes. (1) The north
lanes 0 and 3 sit 130 to 200 um from their ALU-edge pins, which lie
under the SRAM columns (x 4-25 and 105-127 um): their 1,024 operand and
result wires run down the inner column edges and all turn past the inner
bottom corner of each column, the two worst spots, (16, 52) and (115, 55).
(2) Both inner column edges are red over their full height: 200 SRAM pins
per 42 um of edge, the bank data and write-data muxes beside them, and
cells placed up to 1.08 um from the macro, inside the 2 um placement halo.
(3) The whole north half between the columns runs at 90 to 110%: the
temporary read muxes of lanes 0 and 3, while a band at y 60 to 100 um and
the south corners stay under 70%.

Timing after global route, unrepaired: WNS -522.2 ps, TNS -294,764 ps,
hold -59.5 ps at SS (-78.5 ps at FF). The worst ends are long nets buffered
for placement estimates: ``gm_req_addr[64]`` from bank 2's east SRAM, 165
um with 634 ps of wire; ``alu_operand[13]`` from lane 0, 192 um, 527 ps;
write data from the command register into bank 0's SRAM, 244 um with a
detour of 4.9. Hold fails on skew, not data: lane 0's operand registers are
clocked at 533 ps against 371 ps for lane 1's temporaries, since the tree's
wires detour through the overflowed north half.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree
     - Global route
   * - WNS (ps)
     - +34.5 (ideal)
     - -20.1
     - -522.2
   * - TNS (ps)
     - 0
     - -227.2
     - -294,764
   * - Hold (ps)
     - -9.7 (ideal)
     - +7.7
     - -59.5 (SS), -78.5 (FF)
   * - Overflow (tracks)
     - 21,579 (estimate)
     -
     - 52,220
   * - Cells (without taps)
     - 82,165
     - 90,558
     - 90,558
   * - Utilization
     - 60.4%
     - 63.3%
     - 63.3%

Not run: incremental repair at global route, detailed routing. The setup
repair after the tree left 28 ends short (-20 ps).
