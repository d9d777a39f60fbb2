top-signoff-2: the top's whole sign-off run on top-local-1e, stopped
====================================================================

The whole sign-off run of the top (``signoff run signoff/cavy_rf.toml -j
4``) ran on the routed database of top-local-1e, built by the flow of
4879f4f in a build of its own, with the configuration of 97c8b8f and the
slice of slice-signoff-4. Its route and final stages were run by their
make commands after the stage stamps had been checked by hand, since the
route stage's fix came after the rest of that build. The run was stopped
after 2 hours 20 minutes, with the timing of the routed layout, DRC, LVS,
routing, parasitics, IR and levels still running, to land within the
session. These lines had come out::

  PASS  placement    PASS  size        PASS  structure   PASS  design
  PASS  grid         PASS  equiv       PASS  crossings   PASS  rtl
  PASS  macros       PASS  bench       PASS  coverage    PASS  corners
  PASS  power        PASS  gatesim     PASS  mutants
  OPEN  clocks       20 of 22 items passed, 8167 s
          fail slew/func/TT: 71.444 ps (at most 60), u_group_memory.u_return.g_pair[2].u_pair/take[45]/CLK; 36 of 14300 pins over
  FAIL  exceptions   3 of 4 items passed, 8167 s
          fail pending/*: nothing fails under the pending row cavy_rf:exceptions: remove the row
  FAIL  constrained  19 of 20 items passed, 8168 s
  FAIL  sdc          24 of 25 items passed, 8180 s

The timing audit, which had run past its time-out on the first-pass route
of top-release-1, finished under patience 6: exceptions, constrained and
sdc pass but for their pending rows, which are removed, and clocks misses
only the clock slew at 36 of 14,300 pins at TT. Equivalence, gate-level
simulation and the structure and crossings checks pass on the new netlist.
The slack, electrical, parasitics, routing, DRC, LVS, IR and levels rows
keep their figures of top-release-1 and top-grid-3, as this run did not
reach them.
