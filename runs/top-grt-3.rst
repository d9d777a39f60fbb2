top-grt-3: the new floorplan with the routed slice's views, and M6 and M7 over the slices
=========================================================================================

The slice views now come from the routed slice (slice outline 135.936 x
226.8 um). With the RTL of the main branch (aa59c25, the top RTL of
af85f51) the outline comes out at 570.24 x 285.12 um, with 8.64 um channels
and a 58.32 um strip. We ran ``make -o slice-views top-grt NUM_CORES=4``
on three versions of the floorplan, and then on two fixes of its halo check
(below):

- the floorplan of aa59c25 (scratch tree, ``build/cavy_rf_runs/base-3``);
- the floorplan of top-fp-1 with the bank regions of top-rtl-1
  (``build/cavy_rf_runs/grt-3``);
- the same database again through global route only, with M6 and M7 over the
  slices keeping back 5% for detailed routing instead of 25%
  (``build/cavy_rf_runs/grt-4``).

The floorplan of aa59c25 did not reach global route. The clock tree's
legalization found no room::

    [ERROR DPL-0036] Detailed placement failed, 1674 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

With the lane columns the flow went through and the global route overflowed
by 1,268,396 tracks, on the same layers and in the same places as before:
M2 and M4 at 101 to 103% in the strip, M6 with 447,759 tracks over. The
return and request crossbars put 1,181 and 1,012 wires across a cut of the
strip, and the lane columns are 82 to 84% full.

In grt-3 the router had used M6 and M7 over the top 60 um of the slices at
86 to 108%, and below that at 15 to 31%. Over the slices these layers
carry only straight runs, with no cell or pin to reach, so the quarter kept
back for pin access there is not needed. ``flow/top/grt.tcl`` now keeps
5% on M6 and M7 and puts the quarter back over the strip and the channels
with a region adjustment each. That took the overflow to 1,147,028 tracks
(-9.6%), most of it off M7 (113,180 to 60,854) and M6 (447,759 to 404,395).
Note that the layer table counts the share kept back as use, so M6 and M7
read 63.5% and 41.1% used where grt-3 read 78.6% and 57.8%.

::

    layer    capacity      usage    use%  overflow gcells_over
    M2        7391000    7498177  101.5%    311773     75765
    M4        5940000    6086012  102.5%    309703     76551
    M6        4455000    2827809   63.5%    404395     87755
    total_overflow 1147028

In the gcell columns through an SRAM the wires ask for about 3,330
horizontal tracks where about 1,690 are free, and about 4,280 where 3,630
are free between the SRAMs. So even with the crossbars at their bisection
(about 1,230 wires) the strip stays short of horizontal tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - floorplan of aa59c25
     - grt-3
     - grt-4
   * - Placement's route estimate, worst gcell; share over 100%
     - 495%; 22%
     - 727%; 27%
     - as grt-3
   * - WNS, TNS placed (ps, ns)
     - -346.1, -302.6
     - -463.8, -490.6
     - as grt-3
   * - Overflow (tracks)
     - stopped at the clock tree
     - 1,268,396
     - 1,147,028
   * - WNS, TNS at global route (ps, ns)
     -
     - -1,127.0, -2,335
     - -1,236.8, -2,311
   * - Worst hold at global route, SS and FF (ps)
     -
     - -322.7, -259.1
     - -309.3, -235.9
   * - Cell area at global route (um2)
     - 14,500 (placed)
     - 14,946
     - 14,946

The floorplan check then failed on the SRAM halos (``make
check-floorplan-top``)::

    FAIL  halos         19 of 20 macros with a 1.00 x 1.00 um soft halo, ...

The macro placer had made a 21st soft blockage, over the 5.4 um of rows
between the last SRAM's halo and the east edge, which the thin north band
closes at the top, and had filed it under bank 15. Two fixes were tried. With
the last SRAM moved to a halo from the east edge and the pairs spread over
the rest (``build/cavy_rf_runs/grt-5``), the placement read -1,044 ps and
2,517% at the worst gcell, and the clock tree's legalization stopped 8,015
sites short. Removing that one blockage at the end of the floorplan
(``flow/top/pdn.tcl``, ``build/cavy_rf_runs/grt-7``) passes all nine checks
and overflows by 1,385,866 tracks, 21% over grt-4, from 240 um\ :sup:`2`
more of free rows and nothing else. Note that the strip is full enough that
such small changes move the result by a fifth or more either way (top-fp-3
has another example), so a single run judges a change only when it moves
the overflow by more than that.

.. list-table:: The flow with the notch freed, 10 um pin channels
   (``build/cavy_rf_runs/grt-7``)
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, TNS placed (ps, ns)
     - -545.1, -670.3
   * - Placement's route estimate, worst gcell; share over 100%
     - 1,040%; 25%
   * - Overflow (tracks)
     - 1,385,866
   * - Return and request crossbar wires across a cut
     - 1,238 and 1,117
   * - WNS, TNS at global route (ps, ns)
     - -1,550.8, -2,676
   * - Worst hold at global route, SS and FF (ps)
     - -350.4, -219.8
   * - Cell area at global route (um2)
     - 15,202

The worst placed paths run from the second request register above lane 2
or 12 to the store data registers of banks 0 and 4 (-545 and -500 ps),
which the lane columns now hold up to the whole strip apart. The pin
channels of 6 um that followed (top-fp-3) took the overflow to 765,303
tracks.

Not run: detailed route, which refuses to start while the global route
overflows. Whether detailed routing can fill M6 and M7 over the slices to
95% is unchecked until then.
