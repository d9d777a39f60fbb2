top-chain-5: no return register where no chain arrives
========================================================

Run ``make top-grt`` in ``build/cavy_rf`` on the RTL of the commit after
dfa10ea and the flow of top-chain-4, then ``make check-clock-pins`` on its
clock tree database.

The lanes of slice 0 have no SRAM pair to their west, so their west return
register could never load: its clock gate's enable was constant 0. The
check of the slices' clock pins stopped on it::

  FAIL  clock_pins: no clock arrival at u_group_memory.u_return.g_lane[0].data[0]$_DFF_P_/CLK

Those 128 flops, their four clock gates and the four side flags served no
function, so the RTL now builds the west register, its gate and the flag
only for lanes that have a west chain. The bench, coverage, mutants (28 of
30 and 18 of 20, the same survivors) and the four-state check pass with the
same figures.

The check of the clock pins also had to read the slice's timing view anew.
Views written without a driving cell give the clock tree path as a table
over the input slew rather than one figure, and the check now takes the
table's first entry. Its bad input still fails (``make
test-check-clock-pins``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-chain-4
     - top-chain-5
   * - Placed WNS (ps)
     - -466.0
     - -496.2 (``u_slice1/alu_op_valid`` to ``alu_op_valid[1]``)
   * - Placed TNS (ps)
     - -454,703
     - -236,055
   * - WNS after the tree (ps)
     - -548.7
     - -663.3
   * - WNS at global route (ps)
     - -1,110.9
     - -1,078.6
   * - Request words, wires across a mean cut
     - 1,125
     - 1,034
   * - Global route overflow (tracks)
     - 881,199
     - 724,371

The slices' clock pins against the top's registers that talk to them, on
placement parasitics after the tree::

  slice        pin_ps insert_ps   mean_ps registers  early_ps   late_ps
  u_slice0      316.9     355.1     672.0      1291     718.4     752.9
  u_slice3      323.2     355.1     678.3      1423     718.4     884.1
  FAIL  clock_pins: skew 205.8 ps, above 30 ps

The slices' registers are clocked 40 to 206 ps before the top's registers
that exchange data with them, against 324.7 ps in top-cts-2. The top's tree
is not balanced against the slices' insertion delay, and its own branches
behind the return registers' clock gates run late. That is open, and
``signoff/pending`` lists it.

Not run: detailed routing, since global route still overflows.
