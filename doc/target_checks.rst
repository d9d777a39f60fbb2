Cavy-RF target checks
=====================

The sign-off command judges each level on its own: the slice with its own
constraints, the top with the slices as timing models. A few targets of the
specification lie across the two levels, or outside what the command
measures. We check those with short scripts of our own, listed below. Each
one prints a ``PASS`` or ``FAIL`` line per item and exits with 0 when every
item passes, 1 when an item fails and 2 when it cannot run (a missing tool,
file or report section, a line it cannot read, a crash or a time-out). Every
script has been seen to fail on a bad input, which is kept in
``tests/cases/`` and run by ``make test-target-checks`` (targets in
``flow/checks.mk``).

.. list-table::
   :header-rows: 1

   * - Target (specification's limit)
     - Script, make target
     - Figure from
     - Key in ``signoff/pending``
   * - Scan chains at most 1,000 flops, every chain shifts
     - ``scripts/scan_shift.sh``, ``scan-shift-slice``, ``scan-shift-top``
     - Verilator run of the level's netlist
     - ``scan_shift_cavy_slice``, ``scan_shift_cavy_rf``
   * - Starting utilization 57%, channels at most 12 um, SLVT at most 25%
       of cells, scan chains at most 1,000 flops
     - ``scripts/check_floorplan.tcl``, ``check-floorplan``,
       ``check-floorplan-final``
     - the placed and the routed database
     - ``floorplan_final``
   * - Skew between the top's and the slices' clock trees, at most 30 ps
     - ``scripts/check_clock_pins.tcl``, ``check-clock-pins``
     - the top's database after its clock tree, the slice's timing view
     - ``clock_pins``
   * - Static IR drop at most 3% per rail, both levels added
     - ``scripts/check_ir_sum.tcl``, ``check-ir-sum``
     - the ``ir`` check of both sign-off reports
     - ``ir_sum``
   * - Timing at SS and FF across the hierarchy
     - ``scripts/flat_timing.tcl``, ``scripts/flat_timing_report.tcl``,
       ``flat-timing``
     - the final netlists and parasitics of both sign-off runs
     - ``flat_timing``
   * - No control output unknown after reset
     - ``tb/cavy_xcheck_tb.sv``, ``xcheck``
     - four-state simulation of the RTL
     - ``four_state``
   * - The kit's M2 and M3 spacing rules where an edge is 36 nm or shorter:
       no gap under 18 nm, line ends and corners included
     - ``scripts/check_metal_space.py``, ``check-metal-space``; the deck
       ``signoff/rules/metal_space.drc`` that sign-off runs as its own
     - each level's whole GDS, the router's violation report
     - ``cavy_slice_metal_space``, ``cavy_rf_metal_space``

``make signoff`` (``flow/signoff.mk``) builds both levels to GDS, runs the
sign-off command on the slice and then on the top, each whole and one at a
time, and then runs every script above on the routed results. A script that
fails passes there only while ``signoff/pending`` lists its key.

CI judges the flow's own stage reports with ``scripts/check_stage.sh``: the
placed setup slack of both levels, setup and hold of the routed slice at SS
and FF, setup and hold of the top behind its clock tree at SS and FF, the
slice's router violations and the top's global-route overflow. A miss passes
only while ``signoff/pending`` lists its key with a figure as the first word
of the row, and only while it is no worse than that figure. The bad inputs
that ``make test-check-routed`` runs include a summary worse than its listed
figure and a row without a figure.

Scan shift
----------

The simulation loads a level's netlist into Verilator with our own cell
models (``tb/kit_cell_models.sv``, one model per function for every drive
and threshold flavour) and the SRAM model. ``scripts/scan_shift_setup.tcl``
reads the ports from the netlist and the chains from the stitcher's record
(``scan_chains.tsv`` of the placement stage), and the testbench
``scripts/scan_shift_tb.sv`` then shifts through every scan port pair:

- ``scan_en`` and ``test_mode`` are held at 1, the resets are held off and
  every other input at 0;
- the chains of one clock domain are shifted together, with only that
  domain's clock toggled, then the next domain's;
- each chain gets its own pseudo-random pattern for 1,164 cycles (the limit,
  100 cycles of margin and a window of 64).

The length of a chain is the delay at which ``scan_out`` repeats its pattern
over every later cycle. Every SDFH inverts, so the pattern comes out inverted
after an odd number of flops, and the testbench expects exactly that. A chain
fails when no delay matches (broken or stuck), when the polarity is wrong for
its length, when it holds more than 1,000 flops, when its length differs
from the record, or when its port pair carries no recorded chain.

At the top, the slices' netlist is read too, and their chains take the low
scan ports, 16 per slice in the order of the instance names, as the top's
RTL connects them. The netlist is written from the database by
``scripts/write_netlist.tcl`` without taps and fill. Verilator refuses a net
with the name of an instance (the L2 repeaters have such nets), so these nets
are renamed for the simulation.

.. list-table:: Scan shift runs
   :header-rows: 1

   * - Netlist
     - Result
   * - placed slice (16 chains)
     - PASS, 16 chains of 792 flops as recorded
   * - placed slice with chain 5 cut before its 400th flop
       (``tests/cases/scan_cut_chain.tcl``)
     - FAIL, chain 5 stuck at 0 and judged broken, the other 15 pass
   * - placed top with the placed slices (83 chains)
     - PASS, the slices' 64 chains of 792 flops, and the top's own 19: two
       of ``clk_fabric`` (578 and 577), 16 of ``clk_core`` (730, and 720 on
       chain 81) and one of ``clk_reg`` (89)

The slice's netlist builds in about 4 minutes and 2 GB. The top with its
four slices builds in about 12 minutes and 6 GB. Either shifts in seconds.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.tcl`` already measured the starting utilization,
the channels, the SLVT share and the chain lengths on the placed design. We
added a bad input for each of the four, and a run of the same script on the
routed databases (``check-floorplan-final``), because the clock tree and the
hold repair add cells after placement and the SLVT share must hold on the
routed netlist too.

.. list-table:: Bad inputs of the floorplan check
   :header-rows: 1

   * - Case (``tests/cases/``)
     - Change to the placed database
     - Failing item
   * - ``floorplan_utilization.tcl``
     - the north fifth of the slice's core cut off
     - utilization, start 71.4% against 55 to 59%
   * - ``floorplan_channels.tcl``
     - slice 3 of the top moved 5 um east
     - channels, 13.928 um between slices 2 and 3
   * - ``floorplan_slvt.tcl``
     - every regular threshold cell of the slice swapped for its SLVT twin
     - slvt, 89.8% of 81,374 cells
   * - ``floorplan_chains.tcl``
     - chains 0 and 1 of the slice joined into one
     - scan, longest chain 1,584 flops

The flow settings now use make variables inside other settings (the slice's
``MACRO_PLACE_HALO``), which the script could not read and so failed on. It
now resolves ``$(NAME)`` from the other settings of the same file.

Clock skew at the slice clock pins
----------------------------------

Every slice port budget counts from the mean clock arrival at the slice's
registers, and the top's share of each budget keeps about 30 ps for the skew
between the top's tree and the slice's (Cavy-RF implementation, "Slice port
budgets"). The limit is therefore 30 ps, at SS, between any top register on
a slice's port paths and that slice's mean register arrival.

The script reads the top's database after its clock tree at SS with
propagated clocks and the functional constraints. A slice's mean register
arrival is the clock arrival at its ``clk_core`` pin plus the slice's own
mean insertion delay, the mean of the minimum and maximum clock tree paths
of its timing view (or a figure from the slice's routed database given as
``CLOCK_SLICE_INSERTION_PS``). The top's registers of a slice are those in
the fan-in of its inputs and the fan-out of its outputs, clocked by
``clk_core``. The script prints each slice's pin arrival, insertion delay,
mean arrival and the range of its registers' arrivals, and the spread of the
four slices' mean arrivals. The spread is not judged apart, because each
slice is held to the registers that talk to it.

The slice's timing view must come from its routed database, since the view
of a placed slice gives an insertion delay of 0. The first run on the top's
clock tree database (``build/cavy_rf/cts/4_cts.odb``, placement estimate,
the placed slice's view) fails:

.. list-table:: Clock arrivals at SS, top after its clock tree
   :header-rows: 1

   * - Slice
     - Pin arrival
     - Insertion
     - Top registers (1,288)
   * - ``u_slice0``
     - 1,140.7 ps
     - 0
     - 1,031.2 to 1,053.5 ps
   * - ``u_slice1``
     - 1,122.1 ps
     - 0
     - 1,031.2 to 1,060.5 ps
   * - ``u_slice2``
     - 1,355.8 ps
     - 0
     - 1,031.2 to 1,083.3 ps
   * - ``u_slice3``
     - 1,181.6 ps
     - 0
     - 1,031.2 to 1,077.9 ps

The worst pair is ``u_sequencer.issue[53]`` at 1,031.2 ps against slice 2 at
1,355.8 ps, 324.7 ps apart, and the slices spread over 233.7 ps. The slices'
own insertion delay is not in these figures yet, and it will add to every
slice's arrival unless the top's tree is built to balance against it.

The bad input puts six BUFx2 in front of slice 2's clock pin
(``tests/cases/clock_pins_late_slice.tcl``). Its pin arrival moves from
1,355.8 to 5,861.2 ps and the check fails on it. Because the clean database
fails too, ``test-check-clock-pins`` also requires that slice 2's pin is at
least 30 ps later than in the clean database.

IR drop of both levels
----------------------

The two levels' static drops add, so the 3% of the specification is shared
out as 1% for the slice and 2% for the top in their limits. The sign-off
command judges each share. The script adds the two levels' drops for VDD and
for VSS, from the ``ir`` check of each level's ``report.json``, and fails
above 3% on either rail, or when a report, its ``ir`` check or a rail's
figure is missing, or the check ended in an error. It takes a rail's drop
from a figure of the check that names the rail, or else from the item named
after the rail, whose text gives the drop in %.

No level has been routed yet, so no report with an ``ir`` result exists. A
trial run on the placed slice stopped at extraction ("extraction found no
routed net"), and the script fails on that report as it should. The reading
of the rail figures is therefore untried on a real report. The bad inputs
are hand-written reports in ``tests/cases/``: a sum of 3.05% on VSS, and a
top report without VSS.

Flat timing
-----------

The flat run links the top's final netlist with the four slices' netlists,
keeping the hierarchy, reads the top's parasitics and each slice's under its
instance (``read_spef -path``), and times it with the top's constraints, in
both modes (func and shift) at SS and FF. The same script times the top
alone, with the slices as their timing views, and the slice alone with its
own constraints. Each session writes the worst setup and hold slack per
capturing clock. ``scripts/flat_timing_report.tcl`` sets them side by side,
records the difference between the flat figure and the worse of the two
levels' own, and fails on a negative flat slack. It fails to run (exit 2)
when any of the twelve sessions left no result.

The inputs are the sign-off runs' netlists (``layout/final.v``) and
parasitics (``parasitics/SS.spef`` and ``FF.spef``), so the flat run sees
the same extraction as the command. ``flat-timing-placed`` runs the same
sessions on the placed databases, with ideal clocks and parasitics estimated
from the placement (``scripts/placed_spef.tcl``). The twelve sessions take
under a minute. The top's shift constraints use ``all_fanin``, which the
router's timer offers as ``get_fanin`` only, so the script maps the one onto
the other.

.. list-table:: Flat timing of the placed levels, ideal clocks (ps)
   :header-rows: 1

   * - Mode, corner, clock
     - Flat setup
     - Levels' setup
     - Flat hold
     - Levels' hold
   * - func, SS, ``clk_core``
     - -752.0
     - -752.0
     - 21.8
     - -9.7
   * - func, SS, ``clk_fabric``
     - -515.6
     - -515.6
     - 36.1
     - 36.1
   * - func, FF, ``clk_core``
     - -471.6
     - -471.6
     - -1.3
     - -11.0
   * - shift, SS, ``clk_core``
     - 196.1
     - 196.1
     - 21.9
     - -9.7
   * - shift, FF, ``clk_core``
     - 462.0
     - 462.0
     - -1.3
     - -11.0

Setup is set by the top's own paths in every row, so flat and level agree.
For hold, the slice alone is worst on a scan hop inside its command register
(-9.7 ps at SS), which the top's case analysis of ``scan_en`` turns off in
the flat run. The flat run shows instead a hold path of -1.3 ps at FF into
the write data of a bank SRAM in slice 0. The placed run leaves 78 drivers
without parasitics, on the nets that cross the slice boundary.

M2 and M3 spacing at line ends
------------------------------

The kit's design rule manual (ASAP7 design rule manual, "M1 - M3 Design
Rules", which hold for M2 and M3 too) asks for 18 nm between two edges that
are both longer than 36 nm (M1.S.1), for 25 nm from a line end to a side,
27 or 31 nm between line ends, and 20 nm corner to corner (M1.S.2 to
M1.S.6). A gap under 18 nm therefore breaks a spacing rule whatever the
lengths of its edges. The flow's KLayout deck, which sign-off's ``drc``
runs on ASAP7 (sign-off's help, "decks"), drops from its 18 nm rule every
marker that touches an edge of 36 nm or less, and its line-end rules did not
mark the two bad layouts below either: run by hand on ``tips.gds`` and
``placed.gds``, it gave no marker, where this check gives one and two.
Sign-off's ``drc`` also reads only some windows of a die as large as the
top's (36 windows of 10 um, or a fifth of them).

``scripts/check_metal_space.py`` reads a level's whole GDS with KLayout's
Python module and marks every gap under 18 nm between two edges of drawn M2
(20/0) or M3 (30/0), with the Euclidean metric, so that line ends and
corners count, and notches inside one polygon too. It reads the layout
hierarchically and counts a marker once for each placement; the two pairs
of edges that meet at one corner gap make one marker. It writes
``build/checks/metal_space/LEVEL/metal_space.txt`` (counts per layer, the
smallest gap, the first 20 markers with their centres in um),
``metal_space.tsv`` (every marker, with its gap and the lengths of its two
edges) and ``metal_space.lyrdb`` (markers for KLayout). At the top it also
counts the markers inside the slices' placements. Given the detailed
router's violation report of the same layout, it counts each marker as on a
router violation of its layer (centre within 50 nm) or on none; a marker on
none is a gap that the router took for clean. A missing file, another top
cell, an empty layer, a router report line it cannot read or a crash stop it
with exit 2. ``scripts/check_stage.sh LEVEL space`` then judges the count
against the level's key in ``signoff/pending``, as for the stage reports.

The check holds every gap to the 18 nm floor only. It does not measure the
larger line-end and corner spacings (20 to 31 nm) of the rules M1.S.2 to
M1.S.6 on M2 and M3. The flow's deck marks none of the line-end gaps of 25
to 31 nm either (S.2 to S.5; it gave no marker on such test layouts), so no
check of sign-off judges them; its corner rule S.6 (20 nm) does mark.

The same measure runs inside sign-off as a deck of our own
(``signoff/rules/metal_space.drc``, ``[decks] own`` in both sign-off
configurations), whose items are ``own/metal_space/M2.space_18nm`` and
``own/metal_space/M3.space_18nm``. Sign-off ran it over the whole GDS of
each level, not in windows, and it marked the same gaps as the script (run
top-space-1).

Bad inputs, written at test time by ``tests/cases/metal_space_cases.py``
and run by ``make test-check-metal-space``: a clean layout (M2 lines 18 nm
apart side to side, M3 line ends 31 nm apart) passes; two M2 line ends 12 nm
apart, two M3 corners 10 nm apart on the diagonal, and a cell with a 14 nm
M3 gap placed twice fail with 1, 1 and 2 markers; a layout without M3
cannot run. The line ends' gap lies on a violation of a hand-written router
report and the placed cell's on none, and a report line that cannot be read
stops the check. The sign-off deck marks the line ends and the placed
cell's gap and leaves the clean layout unmarked. With the limit lowered to
12 nm in the script, or to 10 nm on M2 in the deck, the test fails.

.. list-table:: Gaps under 18 nm on M2 and M3 (``make check-metal-space``)
   :header-rows: 1

   * - Level, run
     - M2
     - M3
     - Where
   * - slice, slice-derate-1 rebuilt at 9e4ca41
     - 0
     - 0
     - (2 minutes)
   * - top, top-space-1 (9e4ca41)
     - 3,188, smallest 6.0 nm
     - 3,320, smallest 2.0 nm
     - 6,445 in the strip, 63 in the channels, none inside the slices;
       each between two 18 nm line ends, and each on a violation of the
       router's own report (5 minutes, 4 threads)

The top's gaps are the line ends of a route that does not close: the
router's report holds 630,683 violations, 133,765 of them on M2 and M3
(61,614 shorts, 43,576 line-end keep-out, 18,431 line-end spacing, 6,974
spacing, 3,158 corner spacing and 12 dead-end markers), and the router rests
after its first start because the global route overflows (Cavy-RF top
implementation, "Routing"). They stand in ``signoff/pending`` under
``cavy_rf_metal_space`` with their count until the strip routes.

What was run
------------

The first runs of these checks, listed here, came before either level was
routed, so they used the placed databases of both levels, and the top's
clock tree database for the clock check. Later figures stand in the README's
targets table and in the run records.

.. list-table::
   :header-rows: 1

   * - Check
     - Run on
     - Result
   * - scan shift, slice
     - placed slice
     - PASS, 16 chains of 792 flops
   * - scan shift, slice, bad input
     - chain 5 cut
     - FAIL, chain 5 broken
   * - scan shift, top
     - placed top with the placed slice
     - PASS, 83 chains, the longest 792 flops
   * - floorplan bad inputs
     - placed slice and top
     - each of the four items fails
   * - clock pins
     - top after its clock tree
     - FAIL, 324.7 ps; the bad input fails as well
   * - IR sum
     - hand-written reports
     - PASS on 2.23% and 1.96%, FAIL on 3.05%, FAIL on a missing rail
   * - flat timing
     - placed levels
     - FAIL on the top's own setup misses, -752.0 ps at SS
   * - flat timing, bad input
     - a missing slice SPEF, and no results at all
     - FAIL (exit 2)

Not run: every check on routed databases (the scan shift, the floorplan
check of ``check-floorplan-final``, the clock skew with the slice's real
insertion delay, the IR sum on real sign-off reports and the flat timing
with extracted parasitics and propagated clocks), and ``make signoff`` as a
whole.
