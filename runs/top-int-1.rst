top-int-1: the top after the slice's closure
=============================================

Run ``make top-grt`` on commit 00042f5 with the lane columns 8.64 um deep
(``flow/top/plan.tcl``), in ``build/cavy_rf``. The slice's closure (run
slice-close-1) changed three inputs of the top at once: the slice's views
now come from its routed database, the slice's port budgets leave the top
410 ps for ``wr_load`` and ``wr_data`` and 110 ps for the group memory rows,
and the top's grid carries six more M8 straps per rail in every 40 um over
the slices, with via stacks down to their M5 straps.

With the lane columns 7.56 um deep, as in top-fp-3, a fresh-clone CI run of
that commit stopped in detailed placement::

  Detailed placement failed, 2,224 sites short: fixed cells, blockages and
  regions leave too few where these cells may stand.

The columns were about 83% full in top-fp-3, and the new netlist no longer
fitted them. One more pair of rows (8.64 um) placed it, and we kept that,
since CI must reach global route. Nothing else was tried in this run.

Both figures of the top got worse. The worst paths are now the store data
path from ``second_address`` and ``second_data`` to the store data registers
(``g_merge``) of far banks, up to -893 ps at placement: the deeper columns
hold the second request registers lower, further from the banks. Global route
overflow rose mostly on M2 and M4, in the strip, where the deeper columns
leave 1.1 um less for the crossbar gates, and on M6, where the new via stacks
over the slices take about 14% more of its tracks::

  layer    capacity      usage    use%  overflow gcells_over
  M2        7391000    7636124  103.3%    434932     81255
  M4        5940000    6304826  106.1%    514008     84385
  M6        4455000    3274635   73.5%    728961    107099
  total_overflow 1822207

.. list-table::
   :header-rows: 1

   * - Figure
     - top-fp-3
     - top-int-1
   * - Placed WNS (ps)
     - -345.4
     - -893.2
   * - Placed TNS (ps)
     -
     - -1,216,943
   * - WNS after the tree (ps)
     -
     - -761.5
   * - Hold after the tree (ps)
     -
     - -59.9
   * - WNS at global route (ps)
     - -1,216.9
     - -1,365.0
   * - Global route overflow (tracks)
     - 765,303
     - 1,822,207

The top stays short of detailed routing either way; the fix is the
architecture change of findings L1 and L2 of the Cavy-RF design review. Not
run: detailed route, the top's IR drop with the new straps, and a version of
the new grid whose via stacks land only on every second slice strap.
