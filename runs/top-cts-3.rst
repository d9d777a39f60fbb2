top-cts-3: the top's tree balanced against the slices
======================================================

Run ``make top-cts`` and ``make check-clock-pins`` on the RTL and placement
of top-chain-5 (placed WNS -496.2 ps, reproduced), with the tree settings
and hooks of this commit.

In top-chain-5 the slices were clocked 40 to 206 ps before the top's
registers that talk to them. Four causes were found on a copy of the tree
stage that reproduced the flow:

- The tree builder keeps about 60 ps of its skew limit back for routing, so
  the limit of 25 ps left nothing, and it skewed the tree on purpose::

    CTS-0911 ... 61 ps are kept back ... which takes up the limit of 25 ps.
    CTS-0912 The tree of clk_core has a skew of 98.5 ps

- With the channel regions lifted, the builder's legalizer pushed about
  50,000 cells of the full band into the free channel rows (161 mm of
  moves), and the legalization after the regions came back pushed them out
  again (194 mm), shoving 578 clock buffers and their registers, some by
  70 um. The east return registers of lane 15 went from 736 to 878 ps in
  that step alone.
- The builder balances a slice's pin with the late clock tree path of the
  view (about 390 ps at the pin's slew), where the slice's registers see the
  mean (355 ps), so the slices came out about 40 ps early.
- Every clock gate is the weakest RVT gate, since the repairs may not touch
  clock gates. Their edges (about 126 ps) left some gated branches 30 to 60
  ps late even in a well-built tree.

The tree is now built without a skew limit and with the regions in place;
only the fabric tree, whose flops sit in the channels, is rebuilt with them
lifted. The hook then draws together the top's registers that talk to each
slice (stronger or weaker gates and leaves, or a late gate fed one level
higher, each kept only if the spread shrinks: 27 moves, 8 gates resized)
and delays each slice's clock pin to the middle of its registers' arrivals
with one or two small buffers (7 in all). Both steps run again after the
hold repair.

::

  slice        pin_ps insert_ps   mean_ps registers  early_ps   late_ps
  u_slice0      320.0     355.1     675.2      1291     653.7     691.9
  u_slice1      319.2     355.1     674.3      1423     651.9     691.7
  u_slice2      318.0     355.1     673.2      1423     653.1     691.5
  u_slice3      323.0     355.1     678.1      1423     653.8     693.3
  PASS  clock_pins: skew 24.3 ps, at most 30 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-chain-5
     - top-cts-3
   * - Skew at the slices' clock pins
     - 205.8 ps
     - 24.3 ps
   * - The top's own ``clk_core`` registers
     - 708 to 884 ps
     - 649 to 727 ps
   * - Setup WNS after the tree (SS)
     - -663.3 ps
     - -552.2 ps
   * - Setup TNS after the tree
     - -497.7 ns
     - -529.0 ns
   * - Hold WNS after the tree
     - -142.1 ps
     - -86.5 ps
   * - Slew violations
     - 8,117
     - 1,803
   * - Hold buffers added after the tree
     - 106
     - 2,704

The total negative slack grew by 6%: the slices' paths gained about 31 ns,
while the store data registers (28 ns), the ``l2_out`` ports (28 ns) and
the SRAM to return register paths (10 ns) lost the skew that the old tree
gave them. The hold repair now adds 2,704 buffers, and its worst path is
``disp_clause[29]`` to ``u_accept.source[23]``.

Tried and dropped: holding the clock cells in place during the legalization
after the regions come back (776 mm of moves, one register at 836 ps); a
tree of ``clk_core`` alone (the builder stopped with CTS-0900); no insertion
delay for the macros (registers at 428 ps, hold -469 ps); the tree repair
command, which changed no cell.

Not run: global route and extraction with this tree. The check passes by
5.7 ps on placement parasitics.
