top-abort-1: the top with the register port fix and the scaled SRAMs
====================================================================

The register port started an access while the core's abort flag was still
up: after a core reset shorter than the abort handshake, a write that the
register side forwarded before it saw the flag was applied and then
reported as aborted. The testbench case ``reset_core_write_before_abort_seen``
failed on the old RTL::

  note: writes seen 1.5 to 9.78 ns after a short core reset: 24 ended aborted (20 of them applied), 0 completed
  BENCH FAIL write ab000004 ended aborted 2.94 ns after a core reset fell but was applied

With the start held low while the flag is up (53a0e40) every one of the 24
writes ends aborted and none is applied, and all eleven runs pass.

The top was built again from synthesis with that RTL, the SRAMs scaled to
each corner (Cavy-RF implementation, "SRAM timing at the corners") and the
slice views of slice-derate-1, on four threads, in 27 minutes from synthesis to GDS. Its flow
inputs are those of 9ad0c41. The tree stage is now also timed at FF, and CI
judges setup and hold there at both corners.

.. list-table:: Top, 740 ps, four threads
   :header-rows: 1

   * - Figure
     - top-bypass-1c (9b6be02)
     - top-abort-1 (9ad0c41)
   * - Placed WNS, TNS (SS)
     - -394.9 ps, -348 ns
     - -363.1 ps, -475 ns
   * - After the tree, SS setup and hold
     - -696.4 ps, -69.9 ps
     - -681.5 ps, -87.0 ps
   * - After the tree, FF setup and hold
     - not timed
     - -219.4 ps, -72.1 ps
   * - Global route overflow
     - 255,258
     - 241,289 (M6 120,022)
   * - Detailed route violations
     - 644,583
     - 630,683
   * - Placed cell area, SLVT share
     - 14,165 um2, 12.7%
     - 14,088 um2, 7.0%

The worst path after the tree is new at the top of the list: ``exp_ready``
into the export component clock gate's enable misses by -681.5 ps through
an INVx1 that repair left with a 490 ps slew, against a gate clocked 292 ps
before the mean arrival that the port budget counts from. The reset pins'
bound of one period follows (``rst_fabric_n``, -439.4 ps), as in
top-bypass-1. Hold after the tree misses at the group memory SRAMs' inputs,
whose hold at SS is now the typical 50 ps times 1.59 (-87.0 ps), and at FF
by -72.1 ps on the merge rows of banks 1 and 13. These figures are estimates,
since they rest on the SRAM's typical view.

Sign-off (top-signoff-5)
------------------------

A whole sign-off run of the top on this database (036f89b, eight threads,
1 hour 45 minutes, beside a CI run) ends SIGNOFF FAIL with 20 checks
passing. Every function check passes, the new case included (bench 16 of
16, gate simulation, coverage, mutants, equivalence), and so do crossings,
the constraints' checks and power. The only check that fails outside the
pending list is ``levels``, because the slice's own report ends FAIL
(slice-signoff-6)::

  fail setup/func/SS: -0.79496 ns, exp_ready to u_sequencer.u_export.u_component_gate.u_icg/ENA;
       6524 of 33161 endpoints miss
  fail output_setup/func/SS: -0.14268 ns, exp_data[178]
  fail hold/func/SS: -0.11812 ns, tex_data[2] to u_sequencer.u_texture.beat_data[2]$_DFF_P_/D
  fail drop/VDD: 6.1454 % (at most 2), 43 mV at u_slice0
  fail shorts: 457 shorts
  fail port_skew/func/SS/clk_core: 0.071615 ns (at most 0.037), 347 of 1434 port registers over
  fail cavy_slice: build/signoff/cavy_slice/report.json says FAIL

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - top-signoff-4 (9b6be02)
     - top-signoff-5 (036f89b)
   * - Setup, SS
     - -826.2 ps, 6,499 endpoints
     - -795.0 ps, 6,524 endpoints
   * - Output setup, SS
     - -47.6 ps
     - -142.7 ps (exp_data)
   * - Hold, SS and FF
     - -122.4 ps SS
     - -118.1 ps SS, -98.8 ps FF
   * - Port skew, SS
     - 43.7 ps
     - 71.6 ps
   * - Clock slew, TT
     - 129.5 ps at 107 pins
     - 101.2 ps at 49 pins
   * - Slew and capacitance over the limit
     - 3,065 and 65 pins
     - 3,035 and 49 pins
   * - Static IR drop, VDD and VSS
     - 4.04%, 2.78% (slices at 0 W)
     - 6.15%, 7.06% over slice 0
   * - LVS shorts
     - 471
     - 457

The drop analysis gives the slices their current again, and the drop over
slice 0 is back near the 6.07% and 7.31% of top-signoff-3; the cause of the
0 W in top-signoff-4 was not found.

The project's own checks on the same outputs: every scan chain of both
levels shifts (the top's longest 815 flops, after the cell models gained
AO211x2 and AO31x2), the floorplan check passes at both levels, and the
four-state check passes. Flat timing reads -770.3 ps of setup and -144.9 ps
of hold at SS (-129.5 ps at FF) in func, within 8 ps of the top's own view,
and clk_fabric misses setup by -392.8 ps at SS. The skew between the slices'
clock pins and the top's registers that meet them is 101.4 ps (limit 30),
and the IR sum cannot be made while the top's drop is open. Each stands in
``signoff/pending``.
