Cavy-RF implementation
======================

Cavy-RF is laid out as four copies of the hardened slice ``cavy_slice``
under the top ``cavy_rf``, all in ASAP7 at 740 ps. ``flow/slice.mk`` builds
the slice, and ``tools/README.rst`` says which tool runs each step.

Slice
-----

The slice is hardened once and placed four times side by side, so its
shape is set by what runs along its edges. The ALU lanes abut the south
edge, where the 2,050 ALU-edge pins of its four lanes must sit in a fixed
order. The top meets the slice along the north edge with the command word,
the write register, the group memory request rows and the export rows. The
eight bank SRAMs sit in two columns on the west and east edges with their
pins facing the lanes, and the lane logic fills the space between them and
the band under them.

The slice routes on M1 to M5 and carries its supplies as M5 straps. M6 and
above belong to the top.

Outline
~~~~~~~

The outline follows from the synthesized netlist at a starting utilization
of 57%. Utilization counts standard cells and SRAMs over the core. The
netlist is counted as it will be after the scan swap, with every flop at
the size of its SDFH twin (1.35 um wide against 1.08 for the DFFHQNx1), so
that the swap does not raise the utilization after the outline is frozen.
``flow/slice/outline.tcl`` does the arithmetic when the synthesis database
is written, and its result goes to ``build/cavy_slice/synth/outline.mk``.

The steps, with the figures of run ``build/cavy_slice/synth`` (RTL of
commit a70fe7a, ``TEMPS_PER_CONTEXT`` = 5):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Cell area
     - synthesized cells, flops as scan flops
     - 11,468 um2
   * - SRAM area
     - 8 x 16.72 x 42 um
     - 5,618 um2
   * - Core area
     - (cells + SRAMs) / 0.57
     - 29,976 um2
   * - Core width
     - sqrt(core area / 1.7)
     - 132.8 um
   * - Die width
     - core width + 2 x 1.08 um, up to a multiple of 1.152 um
     - 135.936 um
   * - Die height
     - core area / core width + 2 x 1.08 um, up to a multiple of 2.16 um
     - 226.80 um
   * - Core
     - die less 1.08 um on each side
     - 133.78 x 224.64 um
   * - Utilization
     - (cells + SRAMs) / core
     - 56.9%

The aspect ratio of 1.7 is the one of the plan's first estimate (121 x 205
um). The height has to hold the SRAM columns (4 x 42 = 168 um) and a band of
about 55 um under them for the lanes that sit below the SRAMs. The die width
is a multiple of 1.152 um, four times 0.288 um, which is the common step of
the M3 and M5 pin slots, so every lane boundary of the ALU edge lies on the
pin grid. The height is a multiple of 2.16 um, eight rows, which is also a
multiple of the M4 pitch. The core margin of 1.08 um (four rows) keeps the
rows and straps clear of the pins at the die edge.

Floorplan
~~~~~~~~~

The SRAMs stand in two columns flush with the west and east core edges and
with the north core edge, banks x, y, z and w from north to south. Lanes 0
and 1 use the west column and lanes 2 and 3 the east one. The fakeram pins
are all on the master's west edge, so the west column is mirrored (MY) and
the east one is not (R0), and both face the lanes. ``place_macro`` moves
each SRAM onto the M4 tracks, which is why the columns start one M4 pitch
below the core edge. The banks of a column stand 0.288 um apart. The lowest
read pin (``rd_out[0]``) lies 0.048 um above the macro's south edge, and
with abutting macros the router found no legal way into it beside the
obstruction of the macro below (run slice-rtl-1).

Rows are cut 2.16 um from the SRAMs, and global placement keeps a soft halo
of the same 2.16 um (``MACRO_PLACE_HALO``). The fakeram inputs need about
50 ps of hold at every corner, and their hold buffers stand at the edge of
the rows.

The write register and the command register are kept in a band 3.24 um
deep along the north edge between the columns. Without it, global
placement drew them towards their many loads inside the slice, and the
port paths from ``wr_data`` came out 87 ps short. The placer keeps all other
cells out of such a region, so the band is kept small.

Pin plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers and pitch
   * - South
     - ``alu_operand``, ``alu_result``, ``alu_op_valid``, ``alu_res_valid``
     - M3 and M5, every second track, in the order of
       ``constraints/alu_edge_pins.tsv``
   * - North, between the SRAM columns
     - ``wr_data``, ``gm_req_addr``, ``gm_req_data`` and ``exp_rd_data`` of
       lanes 0 and 1, then ``clk_core``, ``rst_core_n``, ``wr_load``,
       ``test_mode``, ``scan_en`` and ``cmd_word``, then the rows of lanes 2
       and 3
     - M3 and M5, spread evenly over all tracks
   * - North
     - ``scan_in[i]`` and ``scan_out[i]``, pair i at the i-th sixteenth of
       the north pins, above the strip of flops that chain i takes
     - as above

The ALU-edge table has a row for each pin of the 16 lanes, west to east,
with the top port and bit, the slice, the slice port and bit, the lane, the
layer and the offset from the lane's west boundary. A lane is a quarter of
the slice width. Within a lane the 384 operand bits come first and the 128
result bits follow, and lane 1 of each slice also carries the two valid
bits, close to the middle of the slice. The pins of a lane start 4.32 um in
from its west boundary and take 21.1 um (21.4 um in lane 1), so the table
holds for any slice width of 105 um or more. The top reads the same table
and adds the slice's origin, which must lie on a 0.288 um grid.
``scripts/gen_alu_edge_pins.py`` writes the table.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the slice's
registers (``at_mean_arrival``), and the slice keeps what is left of the
740 ps period after the top's share and 22 ps of uncertainty. The top's
share comes from its own paths, timed at SS with 5% derate:

- a register's clock to output is 88 ps (DFFHQNx2),
- a repeated wire on M6 and M7 costs about 0.6 ps/um (BUFx8 every 150 um,
  65 ps for the buffer and 20 ps for the wire),
- about 30 ps is kept for the skew between the top's tree and the slice's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's path
     - Top's share
     - Delay in the SDC
     - Slice keeps
   * - ``alu_*``
     - the lanes abut, the top's own ALU budget
     - 260 ps
     - 260 ps in and out
     - 458 ps
   * - ``cmd_word``, ``rst_core_n``
     - command register to the farthest slice, 430 um: 92 + 258 + a
       branch buffer 40 + skew 30
     - 420 ps
     - 450 ps in
     - 268 ps
   * - ``wr_load``, ``wr_data``
     - group memory output register, return crossbar (four mux levels, 80
       ps) and up to 430 um, or the texture port (370 ps outside) and its
       select
     - 460 ps
     - 500 ps in
     - 218 ps
   * - ``gm_req_addr``, ``gm_req_data``
     - wire to the lane request register above the slice, its setup and
       skew
     - about 100 ps
     - 180 ps out
     - 538 ps, for the SRAM read (240 ps with its 10% derate) and the bank
       select
   * - ``exp_rd_data``
     - up to 430 um to the export buffer, its select and setup, and skew
     - 330 ps
     - 380 ps out
     - 338 ps
   * - ``scan_en`` (mode func)
     - the top's scan enable tree, from its own port
     - 300 ps
     - 300 ps in
     - 418 ps, for the slice's tree to 12,949 enable pins
   * - ``test_mode``, ``scan_in`` (mode func)
     - the top's ports, like the command word
     - 450 ps
     - 450 ps in
     - 268 ps
   * - ``scan_out`` (mode func)
     - straight to the top's ports
     - 400 ps
     - 400 ps out
     - 318 ps

All inputs have a minimum delay of 0. In mode ``shift`` every port has 3 ns
either way, with ``scan_en`` and ``test_mode`` held at 1 by case analysis.

The budget of ``wr_load`` is short once the tree is built. The port drives
the enable of the write register's clock gate, whose latch the tree clocks
183 ps before the mean arrival at the registers, so of the 218 ps that the
slice keeps only about 35 ps reach the latch, and the routed slice misses
by 41 ps (run slice-rtl-2). A later gate clock would move the 128 write
registers too, whose ``wr_data`` inputs hold by only 5 ps at FF. The top's
share has to come down to about 415 ps.

Power grid
~~~~~~~~~~

The rails run on M1 and M2 along every row (0.018 um). Pairs of VDD and VSS
straps, 0.12 um wide and 0.072 um apart, run north to south on M5 every
5.4 um over the whole core, and they are the slice's supply pins. The
straps also cross the SRAMs, whose supply pins are M4 rails, and a macro
grid joins them there. The strap offset of 1.5 um keeps every strap clear of
the SRAM column edges, where a via would not fit. The top joins the straps
from M6. The static drop is judged at 1% for the slice.

Scan
~~~~

Every flop is a mux-D scan flop. Synthesis bars the flops without a scan
twin, and after the floorplan each DFFHQN is rebuilt as the SDFH of the same
drive and threshold, with SE on ``scan_en`` (``flow/common/scan_swap.tcl``).
ASAP7's SDFH has only QN, so the chains invert from one flop to the next.

After global placement the flops are stitched by place
(``flow/common/scan_stitch.tcl``). Each clock domain gets a share of the 16
``scan_in``/``scan_out`` pairs in proportion to its flops, and no chain
holds more than 1,000. The flops of a domain are cut into strips of equal
count from west to east, one strip a chain. Within a strip the chain runs
north to south through the west half and back north through the east half,
in bands of 1.08 um taken in alternate directions, so both of its ends lie
near the north edge where its ports are. A chain never ends on the first
stage of a synchronizer, a flop fed straight from a port or from another
domain. The order of every chain is written to
``build/cavy_slice/place/scan_chains.tsv``. The stitch joins the last flop
of each chain straight to its ``scan_out`` port after the ports were
buffered, so each scan output gets its buffer right after the stitch
(``flow/slice/scan_ports.tcl``).

The slice has one domain, ``clk_core``, and 12,672 flops, so each of its 16
chains holds 792 flops. The clock gates are the RTL's ICG cells, with their
test enable on ``scan_en``.

``scan_en`` is timed in mode func over two core cycles. It changes only
between the shift and the capture of a scan test, which the 100 MHz tester
clock paces, and the tree clocks the clock gates about 200 ps before their
registers, so over a single cycle their test enables missed by up to 60 ps
(run slice-rtl-2). Timing-driven placement already buffers ``scan_en``, and
the stitch script builds a tree of its own only where that has not
happened.

Placement
~~~~~~~~~

Placement is timing driven and routability driven, at the uniform density
plus 5% of the rest (``PLACE_DENSITY_LB_ADDON``). The scan chains are
stitched right after global placement, the placer's repair then buffers for
slew and load, and after detailed placement a setup repair sizes and
buffers the paths that are still short, under ideal clocks
(``flow/common/place_repair.tcl``). Hold waits for the clock tree.

The lanes settle in a square of four, each next to the SRAM column that
holds its data. In the run below lanes 1 and 2 take the south half, above
their own pins in the middle of the ALU edge, and lanes 0 and 3 the north
half between the columns, 130 to 200 um from their pins. Earlier runs
swapped the pairs, with the same kind of long ALU paths.
Each lane is a ring of registers (temporaries, operand and stage registers)
around the block of its temporary read multiplexers. The bank data, write
buffer and group memory logic line the inner edges of the SRAM columns, and
the command and write registers the north edge.

Lane regions were tried and are not used. With each lane held in a column
over its own pins (run slice-col-1), in bands of four bits (slice-band-1)
or in a fixed quarter (slice-pins-2), the global route overflowed 8 to 27
times as much as with the lanes placed freely. Pins moved between the SRAM
columns in bit order did not help either, so the pin table keeps its slot
order. "Routing" below gives the cause.

Synthesis puts a price on wire (``wire_price`` 0.5 in ``tools/synth.tcl``).
The twelve temporary read ports of each lane read 40 temporary components
of 32 bits each, and without the price they left over half of the slice
above its routing capacity. With the price the reads become trees of
multiplexers, which cost 18% more cells and cut the tracks over 115% of
capacity to a sixth (21,860 to 3,391 with six temporaries a context).

Placement run
~~~~~~~~~~~~~

Run slice-place-1 (``make slice-place``) on the first RTL, whose temporary
read was written in one level, with ``TEMPS_PER_CONTEXT`` = 5, timed at
SS (0.63 V, 100 C) with 5% derates, 22 ps of setup uncertainty, ideal
clocks and placement parasitics. The picture of this run is
``build/cavy_slice/place/3_place.png``, with lanes 0 to 3 in green, yellow,
cyan and magenta, the banks in red, the write buffer in dark green and the
command register in dark magenta.

.. list-table:: Cells
   :header-rows: 1

   * - Stage
     - Cells
     - Flops
     - Buffers
     - Inverters
     - Clock gates
     - SLVT
     - Utilization
   * - synthesis
     - 68,098
     - 12,672
     - 95
     - 11,586
     - 277
     - 4.4%
     - 57.0% (outline)
   * - placement
     - 82,165 (and 3,501 taps)
     - 12,672 scan
     - 6,905
     - 15,738
     - 277
     - 6.2%
     - 60.4%

.. list-table:: Setup at SS after placement
   :header-rows: 1

   * - Database
     - WNS
     - TNS
   * - before the setup repair
     - -52.5 ps
     - -122.6 ps
   * - ``3_place.odb``
     - +34.5 ps
     - 0

Before the repair the worst paths were the scan enable to the SE pins of
lane 0's operand registers (-55 ps, 250 um from the port through 9
buffers), ``alu_result[497]`` to lane 3's result register (-18 ps, 203 um,
because lane 3 sits north of its pins), lane 0's operand registers to
``alu_operand`` (-12 ps, 127 um) and a temporary select to its read register
(-4 ps, the selects drive 32 bits each). After the repair the worst ten
endpoints are SE pins on the scan enable tree, at +34.5 ps.

Hold under ideal clocks is -9.7 ps, on scan hops whose QN drives the next
SI directly. The stage after the tree repairs it.

Global routing of the placed slice with the platform's 0.25 layer
adjustment uses 75% of M2 to M5. M3 is the tightest layer at 88%:

.. list-table:: Global route of ``3_place.odb``
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 59.6%
     - 1,255
   * - M3
     - 87.9%
     - 9,973
   * - M4
     - 72.9%
     - 2,146
   * - M5
     - 73.8%
     - 8,205

Half of the die (49.5%) asks for more than detailed routing fills with
ease, at worst 129% near (115, 55) um, and 27 gcell edges lack tracks.
Earlier placements, with six temporaries a context, swung between 24 and
5,700 such edges under small changes of the settings, always with the worst
spot at the inner edge of an SRAM column, so routability is the main risk
of the next stage. Detailed routing has not
been run.

The early sign-off run (``signoff run signoff/cavy_slice.toml --early
build/cavy_slice/place/3_place.def``) passes lock, taps, constrained and
exceptions in both modes. Its sdc check fails only because the sign-off
configuration does not list the budgets, drivers and loads of the table in
"Slice port budgets" yet.

Clock tree
~~~~~~~~~~

The tree is built with clock wires estimated on M5, LVT buffers from BUFx4
to BUFx12 and a skew limit of 25 ps (``flow/slice/cts.tcl``). The eight
SRAM clock pins are taken off the tree before it is built and hung on the
leaf net of the nearest register afterwards, so that each SRAM is clocked
with the registers around it. Only a leaf that traces back through buffers
alone to ``clk_core`` is taken. The tree buffers the branches behind the
clock gates too, and an SRAM hung on such a leaf is clocked only while that
gate is open. That happened in every run from slice-grt-1 to slice-route-2,
where only the equivalence check and the gate-level simulation of the final
netlist showed it. The SDC is then read again against the tree, and setup
and hold are repaired with 5 ps of hold margin and 10 ps more at the SRAM
inputs (``flow/slice/cts_repair.tcl``). The tree has a latency of 433 to
454 ps and 21 ps of skew (run slice-route-3). The clock gates sit about 200
ps earlier in the tree than their registers, so their enables and test
enables have that much less time.

Routing
~~~~~~~

The slice routes on M2 to M5, clocks on M4 and M5. Global route uses the
platform's layer adjustment of 0.25 and is followed by the incremental
repair of slew, setup and hold on its parasitics (``flow/slice/grt.tcl``,
``grt_report.tcl``). Detailed route is held to M2 to M5, and fillers then
take every free site (``make slice-route``).

With the temporary read of the first RTL, the slice did not route. Global
route overflowed by 72,534 tracks, nearly all on the vertical layers M3 and
M5, and the detailed router stopped with 32,278 violations and unrouted
nets (run slice-route-1). The cause was in the netlist, not the floorplan.
Each of the twelve temporary read ports of a lane selects one of 40
temporary components with ``temp_select`` and ``component_select``. With
the read written in one level, synthesis formed the product of the two
selects once for each of the 40 components and sent each product to all 32
bits, about 290 product nets a lane. Wherever the 32 bits of a lane are
put, these nets span them, and together with the stage B selects they take
about 550 tracks of the 800 that a lane's width offers. Columns, bands of
bits and fixed quarters for the lanes all made it worse (runs slice-col-1,
slice-band-1, slice-pins-2).

The RTL now reads the temporaries in two levels: for each component,
``temp_select`` picks among the ten temporaries, and ``component_select``
then picks among the four results. The function is the same, and the bits
receive the 14 registered selects of their slot instead of 40 products.
The synthesized area grew by 2.5%, which took the outline one step larger
each way. Runs slice-rtl-1 to slice-rtl-4 tried the change on a scratch
copy before it went into the RTL.

.. list-table:: Routing with the RTL change
   :header-rows: 1

   * - Figure
     - One-level read (slice-route-1)
     - Two-level read (slice-route-3)
   * - Overflow at global route (tracks)
     - 72,534
     - 392
   * - M3 and M5 use at global route
     - 97% and 87%
     - 90% and 81%
   * - Router violations
     - 32,278, unrouted nets
     - 0
   * - Cell area after routing (um2)
     - 13,426 (global route)
     - 13,615

.. image:: images/cavy_slice_final.png
   :width: 240
   :alt: the routed slice with its lanes in colour

The routed slice of run slice-route-3. Lanes 0 to 3 are green, yellow, cyan
and magenta, the bank data registers red, the write buffer dark green and
the command register dark magenta along the north edge. The lanes settle
two by two as at placement.

Timing
~~~~~~

``make slice-eco`` repairs the routed database in one round of the
incremental flow (``flow/slice/eco.tcl``): timing at both corners on
extracted parasitics, the fillers taken out, ``repair_design``, setup
repair, hold repair with the extra SRAM margin, legalizing, incremental
global route and a detailed route of the changed nets, then the fillers
again. Note that extracted parasitics reach the timer only through a SPEF
that is written and read back, for each corner, which the report and view
scripts do too.

Sign-off of the routed slice (run slice-route-3) finds every internal path
met at every corner. What misses lies at three ports, all at the budgets of
"Slice port budgets":

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off slack
     - Cause
   * - ``wr_load`` to the write register's clock gate
     - -40.6 ps at SS (3 ends)
     - the gate is clocked about 185 ps before the mean arrival
   * - ``gm_req_addr``, ``gm_req_data`` from the lowest SRAMs
     - -26.8 ps at SS (8 ends)
     - SRAM read, bank select and 167 um of wire within 540 ps
   * - ``wr_data`` into the write register
     - -5.8 ps hold at FF (55 ends)
     - 500 ps of input delay leave a window a few ps too small

The ECO sees both corners in one session, and there the fast corner's port
delays count from the slow corner's mean arrival, so the ``wr_data`` hold
miss does not show in it. Sign-off times one corner a session.

Final database and views
~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-final`` writes ``build/cavy_slice/final/cavy_slice.def``, the
netlist ``cavy_slice.v`` and ``cavy_slice.gds``, the names that the
sign-off configuration reads. The GDS is merged by KLayout from the DEF and
the cell libraries. The kit has no layout of ``fakeram_256x64``, so the
SRAMs stay as empty cells of that name, which sign-off treats as black
boxes.

``make slice-views`` writes the views that the top reads, into
``build/cavy_rf/slice_views``: the abstract LEF, a timing model for each of
SS, TT and FF, each corner in a session of its own, the SPEF, and copies of
the GDS and netlist. The models are written from the SDC without its
driving cells (``CAVY_NO_DRIVERS``), with the tree propagated and
parasitics extracted. In run slice-rtl-2 the clock to ``alu_operand[0]``
came out at 480 ps in the SS model and 271 ps in the FF one.
``SLICE_VIEW_STAGE=place`` takes the views from the placed slice instead,
and ``floorplan`` from the floorplan, for a top that starts before the
slice is routed. ``SLICE_VIEWS`` sends them to another folder.

Static IR drop
~~~~~~~~~~~~~~

The slice is fed only where the top's via stacks land on its M5 straps.
The top's M8 straps run east to west 40 um apart for each rail, VSS at
9.2 um and VDD at 29.2 um from the die's south edge, where the slices
stand, so each of the 25 VDD straps is fed at five heights and each of the
25 VSS straps at six. The feed points are listed in the sign-off
configuration as ``[power] sources``.

Sign-off's IR check, with the workload's activity (75.0 mW), finds a worst
static drop of 3.39% on VDD (23.7 mV at a clock buffer at the north edge,
33 um above the highest VDD feed) and 2.03% on VSS (at an SRAM of bank y),
against the slice's share of 1% (run slice-route-3).

``make slice-ir`` estimates the drop in the flow from the same points
(``flow/slice/ir.tcl``), at TT with the timer's default activities and each
SRAM's 3 mW on its own instance. It reads higher than sign-off (84 mW,
12.7% on VDD and 4.5% on VSS, worst at the SRAMs of bank x), but it shows
what sets the drop. The slice's own grid is not the cause: the 0.12 um M5
straps carry the current up to 20 um to the nearest feed of their rail, and
that distance decides.

.. list-table:: Estimated worst drop by spacing of the feeds along each strap
   :header-rows: 1

   * - Feeds of a rail
     - VDD
     - VSS
   * - every 40 um (the top's M8 straps)
     - 12.7%
     - 4.5%
   * - every 10 um
     - 1.08%
     - 1.29%
   * - every 5.4 um
     - 0.77%
     - 0.87%

So the top has to join the slice's straps much more often than its M8
straps do, for example with straps on M6 over the slices every 5 to 10 um
for each rail, to bring the slice within its share.
