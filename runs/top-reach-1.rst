top-reach-1: setup repair that closes the ends within reach
============================================================

Run ``make top-grt`` on commit fcadc90 (RTL and floorplan of top-int-1), in
``build/cavy_rf``. The repair after placement in top-int-1 stopped after a
few rounds, with 3,970 ends missing the clock::

  [INFO RSZ-9960] The target was taken to be out of reach: at the pace of
  the first steps over 10 % of the period would stay missed. Fewer steps
  were taken, ...
  [INFO RSZ-9945] The repair goes by the worst end, so some of the 3988 ends
  that miss may be within reach.

The repair works on the worst end first, and the store data paths of the far
banks missed by 700 ps, so the repair gave up on the whole clock. The top now
sets the layout tool to go on with the ends that are within reach
(``tools/top_repair.tcl``, sourced by ``flow/top/prepare.tcl`` ahead of every
repair). Nothing else changed.

::

  [INFO RSZ-9943] Work on ends within reach took -0.37 % of area: 2077
  endpoints miss (3970 before). Slack: worst -299.515 (-703.122 before),
  total -228951.6 (-672061.9 before).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-int-1
     - top-reach-1
   * - Placed WNS (ps)
     - -893.2
     - -578.7
   * - Placed TNS (ps)
     - -1,216,943
     - -706,816
   * - SLVT share after placement
     - 10.8%
     - 17.0%
   * - WNS after the tree (ps)
     - -761.5
     - -742.5
   * - WNS at global route (ps)
     - -1,365.0
     - -1,158.8
   * - Global route overflow (tracks)
     - 1,822,207
     - 1,820,923

The overflow stays, as expected, since the repair moves few wires. The worst
paths at placement are still the store data of far banks
(``second_address`` to ``g_merge``) and the return crossbar.
