slice-rtl-4: scan outputs buffered, scan_en over two cycles
============================================================

slice-rtl-2 left three kinds of misses at sign-off. This run takes the two
that belong to the slice, on the same scratch copy with the RTL change of
slice-rtl-1 (the repository's RTL from commit a70fe7a):

- each ``scan_out`` port gets a BUFx2 right after the stitch
  (``flow/slice/scan_ports.tcl``, 16 buffered);
- ``scan_en`` gets two core cycles for setup in mode func
  (``constraints/cavy_slice.func.sdc``, with its reason), since it changes
  only between shift and capture of a scan test and the clock gates are
  clocked about 200 ps before their registers. Run slice-rtl-3 took this
  change alone to its final database and was not judged further.

``make -f flow/slice.mk slice-final`` in ``build/cavy_slice_runs/rtl-4``,
then sign-off with ``-D slice_build=build/cavy_slice_runs/rtl-4``.

Placement met 740 ps with +37.9 ps. The tree came out at 433 to 454 ps, 21
ps of skew, and its repair ended at -37.5 ps but TNS only -54.7 ps, since
the clock-gate enables no longer count. Global route overflowed by 254
tracks (M2 20, M3 110, M4 24, M5 100; the tightest spot 114%), and the
detailed router went from 23,812 violations to 45 in its first pass and
ended with none. The ECO took the slack from -76.1 to -61.8 ps with hold
at +5.3 ps, as the ECO's own two-corner session times it.

Sign-off, ``--only slack,electrical``::

  PASS  electrical   13 of 13 items passed, 580 s
  FAIL  slack        30 of 36 items passed, 581 s
          fail setup/func/SS: -0.040553 ns (at least 0), wr_load to u_buffer.u_write.u_gate.u_icg/ENA; 3 of 39162 endpoints miss, by 0.07001 ns in all
          fail output_setup/func/SS: -0.0342 ns (at least 0), u_banks.u_bank3_lanes23.u_macro/rd_out[44] to gm_req_data[108]; 6 of 2321 endpoints miss, by 0.1102 ns in all
          fail hold/func/FF: -0.007887 ns (at least 0), wr_data[52] to u_buffer.u_write.data_out[52]$_DFF_P_/D; 35 of 39162 endpoints miss, by 0.07742 ns in all
  figures: period_ns=0.74 setup_slack_ns=-0.040553 hold_slack_ns=-0.007887

(Hold fails the same way in mode shift, whose port delays are wider, and
at TT by 1.3 ps.)

What is left lies at the slice's ports, and all of it at the budgets of
the implementation notes ("Slice port budgets"):

- ``wr_load`` into the write register's clock gate, -41 ps, as in
  slice-rtl-2: the gate is clocked about 185 ps before the mean arrival
  that the port budget counts from.
- ``wr_data`` into the write register holds by -7.9 ps at FF, while its
  setup at SS has only +4.9 ps. A minimum input delay of 0 and a maximum of
  500 ps leave this path a window of about 3 ps too little, so no repair
  can mend both. The ECO did not see the hold miss: with both corners in
  one session, the fast corner's port delays count from the slow corner's
  mean arrival, and the path looked 12 ps better than sign-off finds it.
- ``gm_req_data`` and ``gm_req_addr`` from the lowest SRAMs, -34 ps on 6
  ends (+7.5 ps in slice-rtl-2): the SRAM's read, the bank select and 167
  um of wire to the north edge within 540 ps, with the SRAMs clocked about
  70 ps after the mean. Each run lands on either side of zero.

The internal paths of the slice all meet at every corner. These three need
the top's budgets to move: ``wr_load`` and ``wr_data`` about 45 ps less of
the top's 460 ps share, ``gm_req_*`` about 35 ps less of its 180 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice-rtl-2
     - slice-rtl-4
   * - electrical
     - fail (7 scan outputs without a buffer)
     - pass
   * - Setup at SS (ps, ends that miss)
     - -41.3 (35)
     - -40.6 (3), outputs -34.2 (6)
   * - Hold (ps, ends that miss)
     - +5.0
     - -7.9 at FF (35)
   * - Overflow at global route (tracks)
     - 115
     - 254
   * - Router violations
     - 0
     - 0
   * - Final cell area (um2)
     - 13,812
     - 13,425

Power and IR were run on slice-rtl-2 (``--only power,ir``) and could not
judge: the workload failed on the final netlist at core cycle 399 (``ALU
operands match no wavefront's oldest undelivered bundle``, slot 0 of lane
2 read 0). The same bench passes on the RTL with the change, with the same
results as on the repository's RTL. slice-route-2 found the cause: the
SRAMs sat on gated leaves of the tree, in this run and in slice-rtl-2 too.
Not run: the other sign-off groups.
