slice-signoff-1: the slice's whole sign-off run
================================================

Run ``signoff run signoff/cavy_slice.toml --record`` on commit 00042f5, on
the canonical build of run slice-close-1 (``build/cavy_slice``), in 35
minutes. It ends SIGNOFF OPEN: every check passes or has nothing to judge,
except one item of ``clocks`` that ``signoff/pending`` lists. The figures
went into ``runs/signoff.csv``. An earlier whole run on the database of
slice-route-3 (commit d351b42) failed on structure, slack, clocks and ir,
which slice-close-1 took on.

The verdict of each check::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 42 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  grid         7 of 7 items passed, 61 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 69 s
  PASS  macros       7 of 7 items passed, 73 s
  PASS  bench        14 of 14 items passed, 119 s
  PASS  coverage     4 of 4 items passed, 148 s
  PASS  crossings    2 of 2 items passed, 239 s
  PASS  mutants      2 of 2 items passed, 240 s
  PASS  equiv        6 of 6 items passed, 256 s
  PASS  rtl          6 of 6 items passed, 296 s
  PASS  lvs          7 of 7 items passed, 391 s
  PASS  electrical   13 of 13 items passed, 517 s
  PASS  parasitics   3 of 3 items passed, 520 s
  PASS  corners      11 of 11 items passed, 524 s
  PASS  slack        36 of 36 items passed, 524 s
  PASS  drc          3 of 3 items passed, 715 s
  PASS  gatesim      22 of 22 items passed, 816 s
  PASS  routing      6 of 6 items passed, 914 s
  PASS  exceptions   3 of 3 items passed, 1510 s
  PASS  constrained  19 of 19 items passed, 1511 s
  OPEN  clocks       9 of 10 items passed, 1511 s
  PASS  sdc          22 of 22 items passed, 1513 s
  PASS  power        3 of 3 items passed, 1842 s
  PASS  ir           2 of 2 items passed, 2082 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN cavy_slice (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The open item::

  port_skew/func/SS/clk_core: 42.3 ps (at most 37), write buffer entry
  register u_buffer.g_bank[1].g_entry[0].u_entry.data_out[16] at 406.3 ps
  against a mean of 364.1 ps; 14 of 12,672 port registers over

The 14 registers are write buffer entries behind their clock gates, which
the tree clocks later than the ungated port registers. The fix is in the
tree (balance the gated branches against the mean, or pull the gates
forward), not yet run.

Main figures: setup slack +5.8 ps at SS, hold slack +7.0 ps, 66,346
synthesized cells, 13,521 um2 of cells in a 30,830 um2 die, 74.6 mW,
static drop 0.68% (VDD) and 0.65% (VSS). Timing through the SRAMs rests on
their typical-only views and is an estimate, as are power and drop.
