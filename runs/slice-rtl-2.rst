slice-rtl-2: the slice routed to its final database and views
==============================================================

Run slice-rtl-1 again with the 0.288 um gap between the banks of each SRAM
column (``flow/slice/macros.tcl``), through every stage: ``make -f
flow/slice.mk slice-final``, then ``make slice-views`` into the run folder,
with the RTL change of slice-rtl-1 on a scratch copy of the repository.
Databases: ``build/cavy_slice_runs/rtl-2/{place,cts,grt,route,eco,final}``,
views in ``build/cavy_slice_runs/rtl-2/slice_views``.

The tree has a latency of 358 to 378 ps and 20 ps of skew. Global route
overflowed by 115 tracks (M2 12, M3 59, M4 18, M5 26), with the tightest
spot at 114% (116.3, 43.3 um, under the east column). The detailed router
went from 30,950 violations to 66 in its first pass and ended with none, so
the six SRAM pins of slice-rtl-1 are mended. The ECO took the routed slack
from -58.1 to -41.5 ps at SS and hold to +5.1 ps, and added 1,474 hold
buffers at the SRAM inputs; its own detailed route also ended clean.

The final stage wrote ``final/cavy_slice.{def,gds,v}`` and the SPEF. The
flow's KLayout merge built the GDS (162 MB) with ``fakeram_256x64`` as an
empty cell, since the kit has no layout of it::

  [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

The views came out as planned: the abstract LEF, the three timing models
(clock to ``alu_operand[0]`` 480 ps at SS, 271 ps at FF, so the fast model
has its own delays) and the SPEF, GDS and netlist.

Sign-off, ``signoff run signoff/cavy_slice.toml -D
slice_build=build/cavy_slice_runs/rtl-2 --only slack,electrical``::

  FAIL  electrical   12 of 13 items passed, 462 s
          fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], scan_out[11], scan_out[15], scan_out[5], scan_out[6] and 2 more
  FAIL  slack        35 of 36 items passed, 463 s
          fail setup/func/SS: -0.041253 ns (at least 0), wr_load to u_buffer.u_write.u_gate.u_icg/ENA; 35 of 39162 endpoints miss, by 0.1462 ns in all
  figures: period_ns=0.74 setup_slack_ns=-0.041253 hold_slack_ns=0.005039

Every other item passes: setup at TT and FF, hold at all three corners in
both modes (+5.0 ps at FF, from ``wr_data`` into the write register), the
output paths (``gm_req_addr`` from bank 3 at +7.5 ps), pulse widths, slew
and capacitance.

Two causes remain. The scan stitch joins the last flop of each chain
straight to its ``scan_out`` port after the ports were buffered, and only
the chains whose wire the repair had buffered passed. The scan outputs now
get a buffer right after the stitch (``flow/slice/scan_ports.tcl``).

``wr_load`` drives the enable of the write register's clock gate, whose
latch is the edge register of the port. The tree clocks that gate 183 ps
before the mean arrival at the registers, while the port budget of 500 ps
counts from the mean, so only about 35 ps are left for the latch's setup.
The slack is -41 ps whatever the wire. Nothing in the slice can give it
back: a later gate clock would move the 128 write registers too, and
``wr_data`` into them holds by only 5 ps at FF. The top's share of the
budget has to shrink by about 45 ps (460 to 415 ps), which is a change of
the slice's port budget in the implementation notes and of the top's
paths. The other 34 ends that miss are the command register's bank fields
into the SRAM write data (-22 ps at worst) and ``scan_en`` into the clock
gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-rtl-1
     - slice-rtl-2
   * - Overflow at global route (tracks)
     - 266
     - 115
   * - Router violations
     - 6
     - 0
   * - Setup, sign-off at SS (ps)
     - not run
     - -41.3 (35 ends)
   * - Hold, sign-off (ps)
     - not run
     - +5.0 (FF)
   * - Cell area at global route (um2)
     - 13,730
     - 13,697
   * - Final cell area (um2)
     -
     - 13,812

Not run: the sign-off groups other than slack and electrical, power and IR.
