slice-skew-1: port skew of the gated write buffer registers
============================================================

Run ``make slice-final`` and ``signoff run signoff/cavy_slice.toml --only
clocks,slack,electrical`` on commit 724829e (in a separate worktree and
build folder, whose scripts differ from the commit in comments only). The
whole run slice-signoff-1 left one item open::

  port_skew/func/SS/clk_core: 42.3 ps (at most 37), write buffer entry
  register u_buffer.g_bank[1].g_entry[0].u_entry.data_out[16] at 406.3 ps
  against a mean of 364.1 ps; 14 of 12,672 port registers over

Each write buffer entry has one clock gate for 128 registers spread over the
slice, and the tree builds four buffer levels behind it. After the tree
these registers were within 10 ps of the mean. In the gate of
``g_bank[1].g_entry[0]`` one buffer drives a single leaf buffer 52 um away,
straight down the west SRAM column's edge. That edge is full of SRAM pin
wires, and global route took the hop 116 um round through the logic. The
wire grew from 5 to 35 ps and the slower edge took the leaf from 40 to 94 ps,
so exactly the 14 registers of that leaf were late (+63 ps at global route
in a rebuild). A smaller cause: three SRAM clock buffers hang on one BUFx8
net after the tree, which then drove 33 fF with a 62 ps edge, and its
``u_command`` registers were 33 ps late at global route.

A trial global route inside the tree stage gave the hop 10 ps, so it cannot
find such detours, and the tree repair undid its only round. The fix in
``flow/slice/cts_repair.tcl`` judges hops by where they run: a leaf buffer
fed by a single-load buffer along a column edge, 30 um or more away, moves to
the end of its registers nearest its driver (one of 107 hops here, moved
23.8 um), and the driver of every net that feeds SRAM clock buffers becomes
a BUFx12 (two drivers).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice-signoff-1
     - slice-skew-1
   * - Port skew, func, SS / TT / FF (ps)
     - 42.3 / within 37 / within 37
     - 23.3 / 21.6 / 20.8
   * - Port skew, shift, SS / TT / FF (ps)
     - within 500
     - 17.6 / 12.4 / 11.3
   * - Setup slack, SS (ps)
     - +5.8
     - +9.7
   * - Hold slack, FF (ps)
     - +7.0
     - +6.9
   * - Clock slew at TT (ps, at most 60)
     - 49.3
     - 50.2

The router left no violation. The flow's own report of the final database
reads -16.9 ps of setup, as it read -18.5 to -25.2 ps before sign-off's
+5.8 in slice-close-1. Not run here: the other checks of sign-off (the whole
run is slice-signoff-2). The rule for column hops was drawn from one case,
and a later placement could put a detour where it does not look.
