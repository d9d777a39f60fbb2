Cavy-RF top implementation
==========================

The top ``cavy_rf`` is placed and routed as one block. The four slices come
in as hardened macros, each with an abstract LEF and a timing model of its
own placed layout, and the sixteen group memory SRAMs (``fakeram_256x64``) are
placed as macros beside the top's own cells. The top routes on M2 to M7, and
it owns M6 and M7 over the slices, which route on M1 to M5. The flow is the
stock place and route flow with the hooks in ``flow/top/`` and the stage
targets of ``flow/top.mk``. The tools that run each step are listed in
``tools/``.

Figures below come from the runs named with them. The stage targets
``top-synth``, ``top-floorplan``, ``top-place``, ``top-cts``, ``top-grt``,
``top-route`` and ``top-final`` write ``build/cavy_rf/synth``, ``floorplan``,
``place``, ``cts``, ``grt``, ``route`` and ``final``, each with its
``stamp``.

Top
---

Outline
~~~~~~~

The die is a 2:1 rectangle. The four slices stand along its south edge, slice
0 at the west edge, with equal channels between them, and the north strip
above the slices holds the SRAMs and the top's logic. The outline follows
from two sizes: the slice outline, which the slice flow fixes, and the top's
own area, which is counted from the synthesized netlist with every flop at the
size of its scan twin (``flow/top/outline.tcl``).

.. list-table:: Outline from the synthesized netlist (``top-synth``,
   ``build/cavy_rf/synth/outline.mk``)
   :header-rows: 1

   * - Item
     - Value
   * - Slice outline
     - 134.784 x 224.64 um, 30,278 um\ :sup:`2` each
   * - Top's own cells (12,914 flops as scan flops)
     - 10,627 um\ :sup:`2`
   * - Group memory SRAMs, 16 x 16.72 x 42 um
     - 11,236 um\ :sup:`2`
   * - Top's area at 57% utilization
     - 38,355 um\ :sup:`2`
   * - Die area (slices plus the top's area)
     - 159,467 um\ :sup:`2`, so 564.7 um wide at 2:1
   * - Die, on a 2.16 um step
     - 565.92 x 282.96 um
   * - Channels between slices
     - 8.928 um
   * - North strip
     - 58.32 um
   * - Top's utilization of the die less the slices
     - 56.0% of 39,021 um\ :sup:`2`

The die width is rounded up to a multiple of 2.16 um, so that the height is a
whole number of row pairs. The channels take the width that the slices leave,
split in three and rounded down to 0.288 um, the step that keeps each slice's
ALU pins on the top's M3 and M5 tracks. A die that would need channels over
12 um is held at that width and reported by the outline script, and so is a
strip under 50 um. In this run the area alone asked for a die 564.7 um wide,
so the channels came out at 8.928 um, between the 8 um of the plan and the
12 um limit, and the strip at 58.32 um.

The top's netlist holds 64,187 cells, of which 12,914 are flops, 113 are
buffers and 61 are clock gates (``top-synth``, with the slices as black
boxes). That is 28% over the 40,000 to 50,000 cells of the plan. The export
buffer (2,587 flops), the two L2 stages (1,152 flops) and the two ALU queues
(880 flops each) make up most of the flops.

North strip
~~~~~~~~~~~

The SRAMs stand in eight mirrored pairs, banks 2k and 2k+1, with their pin
edges facing across a shared pin channel 16.2 um wide, which holds the
logic that serves the pair alone (Routing, below). Bank 2k is mirrored
(``MY``) so that its pins face east. The pairs are spread evenly over the
strip east of the first 120 um, which is kept for the sequencer, dispatch and
the register port beside their pins on the west edge.

The SRAMs stand against the north edge, below a band of 3.24 um for the
port buffers of ``tex_data`` and ``exp_data``, with their foot rounded down
to the 2.16 um step so that their pins stay on the M4 tracks. That leaves
one band between the slices' north edge and the SRAMs (12.96 um in run
top-grt-3, the foot at y = 239.76 um). The SRAMs block M1 to M4, so a vertical cut through one meets M2
and M4 only in the bands, and M6 over the whole strip. With the free rows in
one band beside the slices, the crossbars that run along the strip sit next
to the slices' M6 and M7, which the top owns (see "Routing").

Regions hold the logic that belongs beside one macro or one lane:

.. list-table:: Regions (``flow/top/l2_stages.tcl``, ``flow/top/regions.tcl``)
   :header-rows: 1

   * - Region
     - Place
     - Cells
   * - ``bank_pairK``
     - pin channel of SRAM pair k
     - the gates that drive the two banks' SRAM pins
   * - ``lane_columnS``
     - the lowest 8.64 um of the band above slice s, over the slice's width
     - both lane request registers, the return registers with their
       select, the texture beat, the export buffer and export data
       registers of the slice's four lanes, the gates that feed each of
       them alone, every buffer or inverter right behind one of these, and
       the write data multiplexers into the slice
   * - ``l2_stage1``, ``l2_repeaters``, ``l2_stage2``
     - channels 0, 1 and 2, above their foot
     - the L2 stages (below)
   * - ``alu_validC``
     - the lowest 6.48 um of channel c
     - the gates that clear ``alu_op_valid`` in reset (their clear registers
       are placed beside them by their single load)

The placer keeps every other cell out of a region, so the regions are small.
The bank logic sits by its SRAM because the SRAM outputs are weak and the
store merge runs from an SRAM's outputs back to its own inputs. The region
holds only about 23 um\ :sup:`2` of cells in 161 um\ :sup:`2`, but it also
keeps the crossbar gates out of the pin channel, so that only the SRAM
pins' own nets leave it. The channel is 6 um wide rather than 10 um, so
that each gap between two pairs has 4 um more of free rows for the crossbar
gates that serve the banks, which lowered the overflow by 30 and 45% in two
runs (top-fp-3). A strip of 2.16 um along each SRAM's pins was too narrow
for the bank registers (run top-fp-2). The store data registers are
not held there: they take their lanes' data from the second request
register across the strip, and the merge cycle after them has time to
spare, so the placer puts them between the two.

Each lane's registers stand above the lane's own slice pins, because the
data they hold runs straight up from the slice or back into it: the
request rows, the export rows, and the write data. Left free, the placer
put the second request registers at the east end of the strip beside the
grants, the return registers at the west end beside the write merge, and
nearly half of the export buffer over the first 150 um, and each of these
then crossed the strip (run top-span-1). The lane request registers take
the group memory rows, which leave the slices unregistered with a budget of
140 ps. With the second request register above its lane too, the request
crossbar is a broadcast from above each lane to the 16 banks, whatever the
place of the cut: 45 bits a lane at first (720 wires), and 23 since the
store data follows its address on the same wires (368 wires, runs
top-split-1 and top-split-2). Each lane's select between the two parts of
its broadcast stands in the lane column beside the register, so that only
the 23 wires leave it. The columns were 7.56 um deep at first (about 83% full);
with the routed slice's views and the slice's tighter port budgets the
placement no longer fitted them (2,224 sites short), so they are now 8.64 um
deep (run top-int-1). The upper 2.1 um of the band is left to the crossbar gates: columns up to the SRAMs
pushed those gates into the gaps between the pairs and doubled the overflow
(run top-fp-2).

The SRAMs against the north band leave a notch of 5.4 um of rows between
the last SRAM's halo and the east edge, which the macro placer blocks and
files under that SRAM. The floorplan removes that blockage again
(``flow/top/pdn.tcl``), so that each SRAM keeps only its halo and the rows
are used like any other.

Channels
~~~~~~~~

The channels are 8.928 um wide. Rows stop 1.08 um short of each macro, which
leaves 6.77 um of rows. The stock tap command leaves narrow rows beside
macros without taps, so the tap script checks every row piece and adds taps
where none lies within 25 um (``flow/slice/taps.tcl``, shared with the
slice).

Pins
~~~~

.. list-table:: Pin placement (``flow/top/pins.tcl``)
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - South
     - ``alu_operand``, ``alu_op_valid``, ``alu_result``, ``alu_res_valid``
     - M3 and M5, each a copy of the slice pin it meets
   * - North
     - ``tex_data`` and ``exp_data`` bits of lane l, interleaved above lane l
     - M5
   * - North, above the sequencer
     - ``tex_valid``, ``tex_ready``, ``tex_tag``, ``exp_valid``, ``exp_ready``
     - M7
   * - West, beside the strip (south to north)
     - scan chains, ``test_mode``, ``scan_en``, resets, clocks, register port,
       dispatch
     - M4
   * - West, beside the slices
     - ``l2_in``
     - M6
   * - East, beside the slices
     - ``l2_out``, each bit level with its ``l2_in`` bit
     - M6

The slices sit on the die's south edge, so each ALU pin of the top has the
layer and the shape of the slice pin under it, as mapped by
``constraints/alu_edge_pins.tsv``, and the two meet by abutment. No row lies
near these pins, so the ALU nets are kept from every repair, and they carry
no port buffer. Every other switching port gets a buffer beside its pin, and
the L2 ports get theirs in the channel of their stage.

L2 pass-through
~~~~~~~~~~~~~~~

The 576-bit bus runs over the slices on M6. Its first stage
(``u_l2_stage1``) is held in channel 0, between slices 0 and 1, and its
second stage (``u_l2_stage2``) with the output gates in channel 2. The
floorplan puts a repeater (``l2_repeater_N``) on each bit between the stages
and holds them in channel 1. Each hop then spans one slice, about 144 um.
After global placement each repeater is moved level with its two ends,
because the placer spreads them along the channel by density alone. Stage 2
and the output gates are cleared by 18 copies of the fabric reset, one for
each 32 bits, which are held in channel 2 with their gates, because the gates
act after the last stage within the port's budget. A single copy for all 576
gates missed by 522 ps in top-place-1 and by 575 ps in top-place-5b. The
test bypass of the reset pin clears the output gates by a net of its own.
When it followed the copies, as one gate for each group, the placer put
those gates at the top of the channel beside the test pins, and the copies
missed by 376 ps (top-place-4).

The nets of a hop cross a slice, where no row lies, so a buffer that a repair
puts on them would land in the strip and lead the wire there and back. These
nets are therefore kept from the repairs once the repeaters are in place.

Power grid
~~~~~~~~~~

.. list-table:: Supply layers (``flow/top/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - M1, M2
     - rails along the top's rows
     - 0.018 um, 0.54 um
   * - M5
     - straps in the strip and the channels
     - 0.12 um, a pair every 5.4 um
   * - M8
     - straps over the whole die
     - 1.6 um, VDD and VSS alternating every 20 um
   * - M9
     - straps over the whole die, the supply pins
     - 1.6 um, VDD and VSS alternating every 4 um
   * - M8
     - more straps over the slices and the channels, six of each rail
       between the die's
     - 0.4 um, each rail every 5.68 or 5.76 um
   * - M8
     - more straps over the strip, four of each rail
     - 0.4 um, each rail every 11.44 to 17.12 um

Each rail's M8 and M9 straps lie 40 um apart, the pitch of the chip grid's
feed points. Via stacks join M8 to the top's M5 straps and to the slices' M5
supply straps, which the slices expose as pins. The top's M5 straps cross the
SRAMs' M4 supply rails and are joined to them. The stacks above M5 use a cut
pitch of 0.114 um, because the default via arrays break the V6 and V8 spacing
rules. The platform gives M8 and M9 no resistance, so the kit copy of
``scripts/setup_kit.sh`` adds it to the RC script.

The chip grid feeds each rail on M9 where the rail's own M8 and M9 straps
cross, 98 points a rail. The sign-off configuration lists them as the supply
sources:

.. list-table:: Feed points
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 29.2 + 40i, i = 0 to 13
     - 29.2 + 40j, j = 0 to 6
   * - VSS
     - 9.2 + 40i, i = 0 to 13
     - 9.2 + 40j, j = 0 to 6

Every shape of both rails is connected (``check_power_grid`` on the
clock-tree database of run top-cts-2, and on the floorplan of run top-pdn-2
with the straps over the slices, whose floorplan check also passes).

The slices need far more feeds than the die's M8 straps give. A slice
carries its supplies on 0.12 um M5 straps, and fed only where the die's M8
rows cross them, every 40 um for each rail, the slice alone dropped 3.4% on
VDD against its share of 1% (run slice-route-3). Its own estimate falls
to about 1% once each strap is fed every 5 to 6 um ("Static IR drop" in
the slice's implementation notes). So over each slice the grid adds, for
each rail, six M8 straps between the die's own, one every 40/7 um (5.68 or
5.76 um on the M8 grid), and a via stack joins every slice strap to every
M8 strap of its rail. Each slice is then fed by 975 stacks a rail (25
straps at 39 heights, the lowest at 3.52 um for VSS and 6.32 um for VDD),
and the sign-off configuration of the slice lists them as its feed points.
Fed there, the slice's sign-off drop is 0.68% on VDD and 0.65% on VSS (run
slice-close-1). The top's own drop with these straps has not been
estimated.

We use M8 and not M6 for these straps. M6 runs east to west like M8, so
M6 straps would reach the die's M8 only through M7 straps, and those would
again carry the current up to 20 um between the die's M8 rows, as the
slice's M5 straps did. M8 carries no signal, and the extra straps cost only their via stacks on M6
and M7. They are 0.4 um wide, which keeps each stack to 0.12 by 0.4 um.
Over a slice the supply shapes then touch 22.6% of the M6 tracks (8.1%
before) and 4.7% of the M7 tracks (unchanged), each at a stack every 5.4
um along the track. The grid over a slice replaces the die's M8 there, so
it repeats the die's 1.6 um straps at their places. pdngen stops them short
of the slice's edge and starts the die's pieces in the channels only beyond
the halo, so a channel's M8 pieces met no other strap: the M9 strap that
crosses them lies on no feed point, and the channel's cells were fed from
the strip alone, 270 um down that strap. After the grid is built,
``flow/top/pdn_bridges.tcl`` joins every row of M8 straps below the strip
across the die, which ties the channel pieces to the slices' straps on
both sides. With the straps joined, sign-off's drop fell from 29.2% to
6.49% on VDD and from 29.7% to 8.12% on VSS (run top-grid-1), still above
the top's share of 2%; the worst drop now lies in the strip.

Sign-off's first static analysis of the top, on its first-pass route
(top-release-1), read 29.2% on VDD and 29.7% on VSS, up to 204 mV at the
south ends of the channels, fed from the strip alone as above, and up to
70 mV in the strip. An earlier estimate with the layout tool's analysis, at the feed points
above and with the tool's default activity (132 mW in the top's own cells
and SRAMs, the slices' power left out), reads a worst drop of 85 mV, or 13.6%
of 0.63 V, against the top's share of 2% (run top-pdn-1). The drop lies in
the strip, between the M8 rows, and comes from the M5 straps and the layers
below them: M8 straps twice as dense change nothing, while M5 strap pairs
every 2.7 um bring it to 8.6%. The grid is kept as planned until the strip's
routing and power are settled, since every extra strap in the strip takes
tracks from a strip that already overflows (see "Routing").

The strip was fed worse than that plan assumed (run top-grid-2). The die's
1.6 um VDD row at 229.2 um must keep 1 um from the slices' halo, and the
layout tool drops it over the strip without a message, so the strip's VDD
straps were fed only from the row at 269.2 um. VSS had one row, at 249.2 um.
Each rail now has four 0.4 um M8 straps across the strip, the first VDD one
at 229.2 um, with a stack on every M5 strap of its rail. The channels' M5
straps get stacks where the slices' 0.4 um straps cross them, and M9
straps come every 4 um, which keeps every feed point on a strap of its
rail. The strip's new stacks take about 0.3% of the router's M6 capacity.
Sign-off reads 2.92% on VDD and 4.19% on VSS, still over the top's 2%,
worst at the east end of the strip, which has no VSS feed point east of
x = 529.2 um. In that run the SRAMs draw 108 of the 143 mW of each rail,
since sign-off adds the limits' 3 mW to the 3.78 mW of each SRAM's Liberty.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clocks (``constraints/cavy_rf.func.sdc``)
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 740 ps
     - 22 ps
     - 8 ps
   * - ``clk_fabric``
     - 1,000 ps
     - 30 ps
     - 8 ps
   * - ``clk_reg``
     - 10,000 ps
     - 30 ps
     - 8 ps

Timing is at SS, 0.63 V and 100 C, with 5% derates on cells and nets. The
SRAMs, whose only view is typical, are scaled by the kit's spread between
corners (Cavy-RF implementation, "SRAM timing at the corners"), so every
figure on their paths is an estimate. Port delays count from the
mean clock arrival at the top's registers. Each interface has the budget of
the locked limits: the ALU edge 260 ps, dispatch 330 ps, texture and export
370 ps, the L2 ports 500 ps and the register port 5 ns.

The three clocks are asynchronous, and only the register port crosses
between them. Each crossing is bounded by ``set_max_delay`` of 740 ps with
``-ignore_clock_latency`` and has no hold check:

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Why it is safe
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_reg_n``
     - every path from the pin
     - the pins reach their domains through the synchronizers only, and
       ``test_mode`` holds the bypass beside them off
   * - ``clk_reg``
     - first stages in ``u_core_regs``
     - request and abort acknowledge, two-flop synchronizers
   * - ``clk_core``
     - first stages in ``u_reg_port``
     - acknowledge and abort flag, two-flop synchronizers
   * - address, write data and direction held in ``u_reg_port``
     - ``clk_core``
     - held while the request is up, read after the synchronized request
   * - read data held in ``u_core_regs``
     - ``clk_reg``
     - held while the acknowledge is up, read after the synchronized
       acknowledge

The synchronizers are found by their instance names in the netlist. The scan
flops are swapped in during the floorplan, which rebuilds every flop, so the
floorplan hook reads the constraints again after the swap.

In functional mode ``scan_en`` and ``test_mode`` are held at 0. Each reset
bypass is a selector built of an inverter and an AO22 of the kit
(``cavy_test_select``), one beside each synchronizer and each reset copy.
When synthesis was free to merge the bypass into the logic behind it, it
kept the mux's consensus term, and the timer then traced paths from the
reset pins through it with ``test_mode`` at 0 (1.4 ns over the bound in
top-signoff-3). With the selector, ``test_mode`` at 0 shuts the bypassed
input, and the pin's paths end there. They still carry the bound, and since
the pins' input delay counts from the mean clock arrival, that bound also
holds the tree's latency (top-bypass-1). The scan ports carry their own
delays and are declared false in this mode, since only shift uses them.

In shift mode (``constraints/cavy_rf.shift.sdc``) all three clocks run at
10 ns, ``scan_en`` and ``test_mode`` are held at 1, and every port has 3 ns.
The reset pins then drive their domains through the bypass and are timed as
inputs. Each scan chain counts from the clock of the flop on its
``scan_out``, and the slices' chains from ``clk_core``.

Placement
~~~~~~~~~

The top was placed at 740 ps and timed at SS with placement parasitics and
ideal clocks, after the flow's timing repair (``top-place``, stamp
``19eea131``, reports in ``build/cavy_rf/place/reports``, picture
``build/cavy_rf/place/3_place.png``). The repairs estimate signal wires on
M4 to M7, where the top's long nets run, and the reports on the platform's
average over all layers. The top misses the clock by far:

.. list-table:: Placed results
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack
     - -738 ps
   * - Total negative slack
     - -710 ns, 4,060 endpoints
   * - Worst hold slack
     - +21.7 ps
   * - Cells (buffers)
     - 96,213 (32,066)
   * - SLVT share
     - 9.7%
   * - Top's cells, taps and SRAMs over the die less the slices
     - 67.0%

Since run top-sizing-1 a hook after detailed placement
(``flow/top/place_sizing.tcl``) mends the weak cells that setup repair
leaves while the top misses the clock by far. Each buffer of the slew repair
that drives 30 um or more of net becomes a BUFx6f in LVT, every RVT gate or
flop on a late path takes the LVT cell of the same outline, and the latest
gates, up to 6% of the cells, take SLVT. The broadcast chain buffers are
BUFx6f in LVT, the return chain links the double-strength LVT gate of their
function, and each bank's grant decode stands in its pair's channel. The
placed slack went from -1,030.7 to -277.6 ps and the total from -2,072 to
-314 ns, with 6.9% of the cells in SLVT. The figures in the rest of this
section come from the earlier runs they name.

Nearly all of the miss lies in logic that spans the strip within one cycle,
or in gates that the RTL puts after a register where no row lies near. The
report lines read::

    -737.6  u_reset_sync_core.stage2$_DFF_P_/QN  alu_op_valid[3]
    -576.2  u_group_memory.u_return.hold$_DFFE_PP_/QN  u_group_memory.u_grant.grant[109]$_DFF_P_/D
    -539.6  u_group_memory.u_lane_request0.second_keep[0]$_DFF_P_/QN  u_group_memory.u_banks.u_bank3.u_macro/wd_in[59]
    -521.8  reset_fabric_east_q$_DFF_P_/QN  l2_out[14]

.. list-table:: Groups of failing paths
   :header-rows: 1

   * - From
     - To
     - Worst
     - Cause
   * - core reset synchronizer, ``rst_core_n``
     - ``alu_op_valid``
     - -738 ps
     - one reset gate for all four slices after their outputs, with no row
       near the pins
   * - ``u_return``
     - ``u_grant``
     - -576 ps
     - the return's hold stops the grants of all 16 lanes in the same cycle
   * - lane request registers
     - SRAM data and address pins
     - -540 ps
     - request crossbar and store merge across the strip
   * - ``reset_fabric_east_q``
     - ``l2_out``
     - -522 ps
     - one register gating 576 outputs after the last L2 stage
   * - bank output registers
     - return registers
     - -452 ps
     - return crossbar across the strip
   * - ``rst_core_n``
     - ``u_grant``
     - -387 ps
     - the test bypass of the core reset, held off by ``test_mode`` but
       merged into the same gates, so the timer bounds it as a crossing
   * - ``tex_valid``, ``disp_clause``
     - texture and accept logic
     - -374 ps
     - logic between the port and its first register

These causes sit in the RTL, and the fixes are in the RTL too (top-place-2
and top-place-3 in ``runs/``). Each reset now reaches its loads from a
register of its own beside them, loaded from the synchronizer's second flop,
and the test bypass of the core reset sits in front of those registers. The
group memory's second request register stands in the strip, a round is
registered as a lane mask that each bank decodes in the SRAM cycle, a store's
data goes through a register beside its bank, and the hold flag has a copy
for each side that reads it. Neither latency changed: the clause path keeps
its spare cycle, and the group memory load still takes 9 cycles.

After these changes the top missed the clock by 445 ps (top-place-3). In
top-place-6 the grants register their transfer decision a cycle ahead, in a
copy for each clock gate it opens, and tell whether a round clears the word
without the lane priority. Each lane has a return register for each side of
the strip, so the crossbar in the SRAM cycle spans eight banks, and the
store data registers are placed between the second request register and
their bank. The top then misses by 209 to 279 ps on the same RTL, which
shows how much of each figure the placement decides. The worst groups left
are ``l2_out`` behind the fabric reset copies and ``alu_op_valid`` behind
its clear registers, which the placer leaves anywhere between the reset
synchronizer and their gates, the east return registers of lanes 0 to 7,
which it puts beside their lanes, and the store data select.

Nearly all of these are wire. On paths over 300 um the repairs reach 720 to
1,060 ps/mm, where well-spaced repeaters on M4 to M7 give about 330 ps/mm.
At that rate every group of top-place-6c would pass but three sequencer
paths of logic, the dispatch handshake and the scoreboard's free count, at
-50 to -59 ps.

.. list-table:: Placement runs, in order
   :header-rows: 1

   * - Run
     - Change
     - Worst slack
     - Buffers
   * - 1
     - stock port buffers, slice views from the slice's floorplan
     - -2,037 ps
     - 92,764
   * - 2
     - ALU edge pin to pin, port buffers by the top's own hook
     - -1,609 ps
     - 68,078
   * - 3
     - slice views from the placed slice, ALU nets kept from the floorplan
       repair
     - -947 ps
     - 45,082
   * - 4
     - global placement without timing
     - -1,568 ps
     - 36,960
   * - 5
     - bank and lane request regions, fabric reset by stage 2, no SLVT
       buffers
     - -841 ps
     - 44,206
   * - 6
     - repeaters levelled with their ends, new slice outline
     - -848 ps
     - 42,274
   * - 7
     - RTL with registered grant decodes, held with their lane requests
     - -2,516 ps
     - 43,740
   * - 8
     - repairs estimate the wires on M4 to M7
     - -837 ps
     - 32,612
   * - 9
     - every path from a reset pin bounded, not only the first stage
     - -738 ps
     - 32,066
   * - 10
     - RTL: reset registers beside their loads, rounds as a lane mask,
       store data register (top-place-2)
     - -693 ps
     - 25,414
   * - 11
     - RTL: hold flag copies, store keep registered (top-place-3)
     - -445 ps
     - 25,468
   * - 12
     - RTL: export copies through a clock gate, L2 clear groups
       (top-place-4)
     - -376 ps
     - 25,678
   * - 13
     - RTL: bank output registers, bypass of the last round (top-place-5a)
     - -579 ps
     - 26,035
   * - 14
     - RTL: lane masks kept by the banks, store data registers placed
       freely, one ``l2_out`` register (top-place-5b)
     - -575 ps
     - 23,912
   * - 15
     - RTL: return registers for each side of the strip, ``l2_out`` test
       gate of its own; repair taken back (top-place-6a)
     - -1,090 ps
     - 25,301
   * - 16
     - RTL: round clearing the word from registers (top-place-6b)
     - -209 ps
     - 25,236
   * - 17
     - RTL: word fields on the pair gate, one replay bit (top-place-6c)
     - -279 ps
     - 26,661

In run 1 the stock port buffers put a buffer on every ALU net. Under the
slices there are no rows, so each one landed in the strip or a channel, and
the nets ran up to 230 um there and back. The ALU nets are now left alone
from the floorplan on. Timing-driven global placement buffered the long
strip nets before the cells had spread and left chains of small buffers, so
it was off from run 4 to top-reset-1. It is on again since top-local-1,
keeping none of its own repair passes (below). Run 4 lost time only on the fabric reset, which run 5
cured by moving the reset beside stage 2.

In run 7 the repair of slew strung BUFx2 cells some 35 um apart along the
strip's nets, about 2 ps for each um, and the timing repair then took back
every step it tried. The platform's wire estimate averages all layers, the
thin low ones too. With the estimate on M4 to M7 the same nets got a third
fewer buffers, and the timing repair went through.

Runs 1 to 5 used the earlier slice outline of 138.24 x 233.28 um, and the
RTL changed between some runs, so the rows compare causes rather than exact
figures. With the top's own scan chains stitched (below) the same flow reads
-752 ps and -707 ns (run top-scan-1).

By top-reset-1 the placed slack had fallen to -1,619.5 ps, and the worst
paths ran 20 times their distance: from a lane column out to a gate beside
another pair and back (run top-local-1). Four things keep the strip's logic
beside what it serves now:

* Each bank's grant decode and each return pair's take registers stand in
  modules of their own that synthesis keeps (``cavy_gm_bank_grant``,
  ``cavy_gm_return_pair``), so no decode gate serves two pairs. This alone
  lowered the global route overflow by a third.
* Every buffer or inverter right behind a lane column cell joins the
  column, and so does each lane's return select register (Regions, above).
* Each lane's broadcast bits run as chains with one buffer below each SRAM
  pair, east and west of the column, and where synthesis sent a bit in
  both polarities, an inverter at each pair makes the second from the
  chain (``flow/top/placed.tcl``). That is 2,920 buffers and 1,644
  inverters. The pin channels have no room for them (12,181 sites short),
  so they stand in the free rows just below the SRAMs.
* A gate that global placement put in a channel joins the channel's region
  when all its loads stand there. Detailed placement keeps cells of no
  region out of every region, and had pushed such gates 210 um up into the
  strip.

Global placement weights the nets by slack, and the top's repairs run at a
price of 30% of area for 1% of the period and at high effort
(``tools/top_repair.tcl``). At the tool's default price the repair took no
step at all this far from the clock.

.. list-table:: Placement against the former flow (top-local-1)
   :header-rows: 1

   * - Figure
     - top-reset-1
     - top-local-1e
   * - Placed setup WNS, TNS
     - -1,619.5 ps, not recorded
     - -524.3 ps, -201 ns
   * - Setup WNS after the tree
     - -1,607.2 ps
     - -755.6 ps
   * - Global route overflow
     - 341,859 tracks
     - 256,090 tracks
   * - Cell area
     - 13,381 um\ :sup:`2`
     - 14,244 um\ :sup:`2`

The placed misses left are control paths of the sequencer: the load row's
request into the write merge and texture port (nine gates over 100 um), the
scoreboard's free list (18 gates) and the command word to slice 3. After
the tree the reset pin's paths to slice 3 and to the ALU valid clears,
390 to 520 um from the west edge, are the worst.

Scan
~~~~

Every flop of the top is a mux-D scan flop, swapped in after the floorplan
as in the slice (Cavy-RF implementation, "Scan"). The top has 83 pairs of
``scan_in`` and ``scan_out`` ports. Bits 0 to 63 pass straight to the
slices' own chains, 16 to a slice, and bits 64 to 82 carry the top's 19
chains. The stitcher takes only the pairs that nothing uses yet: a
``scan_in`` that feeds nothing and a ``scan_out`` that synthesis holds at a
constant. It therefore serves both levels, and at the top it leaves the
slices' pairs alone.

After global placement the top's 13,269 flops are stitched by place, one
clock domain to a chain and at most 1,000 flops a chain, in the same order as
in the slice. The chain order is written to
``build/cavy_rf/place/scan_chains.tsv``.

.. list-table:: The top's own chains (RTL of f66f304, run top-grt-2)
   :header-rows: 1

   * - Domain
     - Flops
     - Chains (ports)
     - Flops a chain
   * - ``clk_core``
     - 12,008
     - 16 (64 to 79)
     - 751, the last 743
   * - ``clk_fabric``
     - 1,172
     - 2 (80, 81)
     - 586
   * - ``clk_reg``
     - 89
     - 1 (82)
     - 89

No chain ends on the first stage of a synchronizer. The first stages of the
top's two-flop synchronizers take their synchronous reset through a gate, so
a flop counts as a first stage when a flop of another clock domain reaches
its D input through any gates, or an input port reaches it through buffers
and inverters. The test is cautious and marks about 700 flops, the register
port's held data among them. It only decides which flop may end a chain.

The L2 hop nets are kept from the repairs, yet the next flop's SI pin must
join them. The stitcher releases such a net for that connection alone, and
no chain ends on one. ``scan_en`` reaches its 13,328 enable pins (flops and
clock gates) through a tree of BUFx4 cells, built by halving the loads'
places down to groups of 24 (1,024, 64 and 4 buffers). A tree buffer whose
loads all lie in one region joins it. The 38 ports of the top's own chains
get a buffer beside their pin once the chains are stitched, as every other
port has.

In both modes each chain's ports count from the clock of its own flops, so
that no scan port starts a crossing. The constraints find that clock by a
walk from the registers of ``clk_fabric`` and ``clk_reg`` to the ports,
through the port buffers and the repeaters of the repairs, which on the
fabric chains' 430 um way to the west edge are up to eight. The placed
netlist, with ``scan_en`` held at 0, proves equal to the RTL (``make
equiv-top``, 13 s).

Clock trees
~~~~~~~~~~~

Each clock gets a tree of LVT buffers (BUFx4, BUFx8 and BUFx12) from its
west-edge pin, with the clock wires estimated on M5
(``flow/top/cts.tcl``, ``flow/top/cts_repair.tcl``).

.. list-table:: Clock sinks
   :header-rows: 1

   * - Clock
     - Sinks
     - Where
   * - ``clk_core``
     - 12,008 flops, 61 clock gates, 4 slice clock pins, 16 SRAM clock pins
     - strip, lane request bands, slices' north edges
   * - ``clk_fabric``
     - 1,172 flops
     - the L2 stages in channels 0 and 2
   * - ``clk_reg``
     - 89 flops
     - the register port at the west edge

The slices are sinks of ``clk_core`` with the insertion delay that their
timing views give, so the tree balances the top's registers against each
slice's own registers. The SRAM clock pins are taken off the tree before it
is built, since the tree builder would put them on a macro tree of their own,
balanced apart from the registers around them. Once the tree stands, each
SRAM clock pin goes onto the leaf net of the nearest register on an ungated
branch of ``clk_core``. The leaves lie between 3 and 25 um from the SRAM
pins.

The main trees are built with the channel regions in place. With the
regions lifted, the tree builder's legalizer pushed some 50,000 cells of the
full band into the free channel rows, and bringing the regions back pushed
them out again, with the clock buffers and registers around them: the return
registers of lane 15 moved from 736 to 878 ps in that step alone (run
top-cts-3). The fabric tree, whose flops all sit in the channels, is then
built again with the regions lifted. The tree builder and the legalizer keep
every cell that belongs to no region out of all regions, which in the narrow
channels would put its buffers up to 100 um from the L2 flops (178 ps of skew
and 584 ps edges, run top-cts-1). The regions come back afterwards, and every
buffer or inverter whose loads all lie in one channel region joins it
(``flow/top/keep_regions.tcl``). The repairs after the tree use the same
rule.

The tree builder is given no skew limit, since the limit it takes is spent on
routing margin first, and with the former 25 ps it skewed ``clk_core`` by
98 ps on purpose (``tools/README.rst``).

The slices' registers must be clocked with the top's registers that exchange
data with them (at most 30 ps apart, ``make check-clock-pins``). The tree
builder balances a slice's clock pin with the late clock tree path of its
view (about 390 ps), where the slice's registers see the mean of its paths
(355 ps), and the gated branches spread the top's registers over up to 85
ps. So after the tree the hook finds, for each slice, the top's registers
that feed it or that it feeds, and draws their arrivals together by trying a
stronger clock gate or leaf buffer on the latest, a weaker one on the
earliest, or feeding a late gate's clock one level higher up, keeping a move
only where the spread shrinks. The clock gates are barred from the repairs,
so every one of them starts as the weakest RVT gate. Each slice's clock pin
then gets the chain of up to two buffers that puts it nearest the middle of
its registers' arrivals, the strong buffers giving the smallest steps. Both steps run again after the hold
repair, whose cells move the clocks by a few ps.

After the tree the constraints are read again with the tree built, so that
the port budgets count from the mean register arrival, and setup and hold
are repaired at SS and FF together. The SRAM inputs get 10 ps of hold margin
beyond the flow's 5 ps, for their clock wire and the typical-only view. Hold
repair is held to ten passes, since misses at the slices' ALU inputs lie on
nets that no repair may touch.

.. list-table:: The slices' clocks against the top's registers that talk to
   them, after the tree on placement parasitics (run top-cts-3)
   :header-rows: 1

   * - Figure
     - top-chain-5
     - top-cts-3
   * - Skew at the slices' clock pins (``check-clock-pins``)
     - 205.8 ps
     - 24.3 ps (19.0 ps with the finer delays on the placement of
       top-split-3)
   * - Slice clock with insertion, against its registers
     - 661 to 678 ps, against 708 to 884 ps
     - 673 to 678 ps, against 652 to 693 ps
   * - The top's own ``clk_core`` registers
     - 708 to 884 ps
     - 649 to 727 ps
   * - Setup WNS after the tree
     - -663.3 ps
     - -552.2 ps
   * - Hold WNS after the tree
     - -142.1 ps
     - -86.5 ps

Routing
~~~~~~~

Signal nets route on M2 to M7 and clock nets on M4 to M7. Over the slices
the top has M6 and M7 alone, since the slices' abstracts block M1 to M5. The
global router keeps a quarter of every layer's capacity back for detailed
routing, as the platform does, but only 5% of M6 and M7 over the slices,
where these layers carry straight runs with no cell or pin to reach
(``flow/top/grt.tcl``). It has 30 rounds against congestion. Its result is
kept even with overflow, so that the congestion can be judged
(``build/cavy_rf/grt/reports/grt_overflow.txt`` and
``5_1_grt_congestion.png``). ``make top-route`` starts detailed routing
when the global route has no overflow, or while ``signoff/pending`` lists
that overflow (below). Note that the layer table counts the share kept back
as use.

.. image:: images/cavy_rf_congestion.png
   :width: 600
   :alt: global route use of the top, worst layer per gcell

The global route of run top-grid-3 (b2bcbc2), drawn by
``flow/common/congestion_picture.py`` from the grt stage's gcell table: the
use of the worst layer in each gcell, blue under 70%, yellow at 100%, red to
120% and magenta above. Over the slices M1 to M5 are blocked and count as
full, so the slices show yellow. The strip is over its tracks along its
whole length east of the sequencer, worst over the SRAMs, where only M6 runs
east to west, and at the foot of each pair's pin channel, where the
broadcast chains stand, and the router spills onto the northern 20 um of
the slices. The sequencer's block at the west end is under its tracks.

After every global route the grt stage also writes the wire of each RTL
signal group (``flow/top/net_spans.tcl``, ``reports/net_spans.txt``): the
nets' bounding boxes, the router's guides on each layer, and how many wires
each group puts across the vertical cuts of the strip. A gate or buffer
counts with the nearest register that drives it and the nearest register
that it feeds, so the repairs' buffers count with the signal they carry.

The top does not route yet. In top-grt-2 the request crossbar (second
request register to the store data and row selects) took 21% of all the
wire and the return crossbar (SRAM outputs to the return registers) 16%,
and together they put about 1,350 wires across a cut of the strip, where a
cut through an SRAM meets about 1,660 horizontal tracks: M6 over the whole
strip, and M2 and M4 only beside the SRAMs, which block M1 to M4. The
placer had also put the crossbars' registers at the far ends of the strip
(run top-span-1). The lane columns and the SRAMs against the north band
(see "North strip") hold those registers above their lanes:

.. list-table:: Global route of the top, by floorplan (RTL of the main
   branch at each run)
   :header-rows: 1

   * - Run
     - Floorplan, views
     - Overflow (tracks)
     - Request and return crossbars across a cut
   * - top-grt-2
     - pairs centred, placed slice, RTL of f66f304
     - 600,274
     - 758 and 590
   * - top-fp-1, before
     - pairs centred, placed slice, RTL of af85f51
     - 2,840,338
     - 1,111 and 1,390
   * - top-fp-1
     - lane columns, placed slice
     - 1,021,567
     - 853 and 1,084
   * - top-grt-3, before
     - pairs centred, routed slice
     - stopped at the clock tree, 1,674 sites short
     -
   * - top-grt-3
     - lane columns, routed slice
     - 1,268,396
     - 1,012 and 1,181
   * - top-grt-3, M6 and M7
     - as above, 5% kept on M6 and M7 over the slices
     - 1,147,028
     - 1,012 and 1,181
   * - top-grt-3, halos
     - as above, the notch beside the last SRAM freed
     - 1,385,866
     - 1,117 and 1,238
   * - top-fp-3
     - as top-grt-3, pin channels of 6 um, the notch blocked
     - 797,780
     - 749 and 918
   * - top-fp-3, halos
     - as top-grt-3, pin channels of 6 um, the notch freed (the flow as it
       stands)
     - 765,303
     - 801 and 953

The RTL of af85f51 gives each lane two return registers, which the
earlier floorplan left free, so its overflow rose more than fourfold; the
lane columns take it back below half. Taller lane columns up to the SRAMs
(top-fp-2) doubled the overflow, because they push the crossbar gates out
of the band. Two RTL changes were tried on scratch copies (top-rtl-1 and
top-rtl-2): bank lane registers with one return word a lane gave -16% with
the placed slice's views and +198% with the routed slice's, and a return OR
tree kept in the banks' order cost 8,000 cells and did not shorten the
crossbar. Neither is taken.

The strip is so full that small changes move the overflow by a fifth or
more either way: freeing the 240 um\ :sup:`2` of the notch raised it by 21%
with 10 um pin channels. Only changes that move it further than that, in
more than one run, are taken. The 6 um pin channels lowered it by 30 and
45%. The placed slack moves as much: -1,080 ps in one of those runs (on
the return side's control, which the lane columns spread over the die) and
-345 ps in the other (on the ``l2_out`` clear, the worst path of the
earlier floorplan too).

What is left is the bisection of the two crossbars. Any round may send each
of the 16 lanes to a different bank, so a cut through the middle of the
strip must carry the requests of the lanes on one side to the banks on the
other (16 lanes x 45 bits = 720 wires) and their words back (16 x 32 = 512
wires), about 1,230 wires before the command word, the grants and the
banks' own wiring. In top-grt-3 the gcell columns through an SRAM asked for
about 3,330 horizontal tracks where 1,690 are free, and the router already
used M6 and M7 over the top 60 um of the slices at 86 to 108%. So the
strip needs a crossbar with fewer wires across it, which is an
architectural change, or more horizontal tracks than a 58 um strip with
42 um SRAMs gives.

Since then the return crossbar is two chains a lane through the eight SRAM
pairs (``cavy_gm_return_pair``, kept as a module of its own by synthesis),
and each pair's pin channel, now 16.2 um wide, holds its links of the
chains, its banks' store data selects and registers, the logic behind its
SRAM inputs and every gate whose loads all lie in it. Each pair also keeps
the lanes' decoded selects of its own four dwords in registers, from the
request words that reach it anyway. The return crossbar then crosses a mean
cut 525 times, near the 512 of one word a lane, and the overflow fell from
1.82 to 0.72 million tracks (runs top-chain-1 to top-chain-5). The
request words still cross about 1,030 times: each bit also feeds the grants
and the select registers, and chains of buffers along the pairs did not
change that (top-chain-3). What remains is the strip's own density. Its
horizontal demand is 110 to 180% of the M2, M4 and M6 tracks in every
10 um band, worst beside the sequencer and under the north edge, and the
router spills onto M6 and M7 over the top 40 um of the slices.

Leading the long nets over the slices with repeaters in the channels did
not help (run top-hops-1): the climbs between the strip and the slices
overfill M7, the one vertical layer the top has there. The strip cannot
grow either, since the die width follows from the top's utilization and the
2:1 outline alone (design review, "Where the strip's wires can go"). So the
request words were narrowed instead: with the store data sent after its
address on the same 23 wires a lane, they cross a mean cut about 554 times,
and the overflow fell to 0.37 million tracks (top-split-2). That is still
not zero, so the top has not been routed: its first detailed route, on the
2.1 million tracks of overflow of top-pass-1, stopped after one pass with
3.0 million violations and unrouted nets.

Narrowing the crossbars further is not what the strip needs first (run
top-narrow-1). Scratch netlists that kept 16 bits of each return chain, and
12 of the 23 broadcast wires of each lane, gave overflows from 0.29 to 1.40
million tracks, against 0.40 million for the committed RTL, and the
strip's horizontal use rose by up to 27% in one of them. The placer and the
repairs laid the strip out differently in each run: repair buffers crowded
the west block in one, and the grant group took half as many crossings
again in another. The placer's routability mode off gave 0.59 million on
the committed RTL. The placement of the strip, not the count of its wires,
decides the route, and it has to be held by the floorplan before a
narrower crossbar can be judged.

Detailed routing and filler cells (``top-route``) and the final stage
(``top-final``) write ``build/cavy_rf/final/cavy_rf.def``, the netlist
``cavy_rf.v`` and ``cavy_rf.gds``. The GDS takes in the slice's routed GDS
from ``build/cavy_slice/final/cavy_slice.gds`` and fails while that file is
missing. The kit has no layout of ``fakeram_256x64``, so the SRAM cells stay
empty in the GDS, and sign-off takes them as black boxes.

Because three different attempts (the return chains, the lane columns with
narrow pin channels, and the split store data) have not cleared the
overflow, these stages run on it while ``signoff/pending`` lists it, so that
the top reaches GDS and a whole sign-off run. Such a route is not a
layout in any useful sense: the router stops after its first pass (735,121
violations in top-release-1), the stage report times it with placement
wires because the flow's extraction refuses its shorts, and the final
report stops at that extraction once the DEF and netlist are written. In
top-local-1e the router rested after its first starts with 401,884
violations and some nets unrouted; the flow would then stop before it
writes the database, so ``flow/top/route_unrouted.tcl`` writes it and the
stage goes on.

The GDS of such a route breaks the kit's spacing rules where the router left
its violations. In top-space-1 (9e4ca41, the same route as top-abort-1:
630,683 violations after one start) it holds 6,508 gaps under 18 nm between
M2 or M3 line ends, 3,188 on M2 and 3,320 on M3, down to 2 nm, all outside
the slices and each on a violation of the router's own report; the slice's
GDS holds none (Cavy-RF target checks, "M2 and M3 spacing at line ends").
They go with the route, so they stay until the strip routes.
