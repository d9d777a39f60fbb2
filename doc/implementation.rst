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
of 6.48 um (``MACRO_PLACE_HALO``), so the band beside each column stays
sparse. The SRAM pin wires take most of the tracks there. With a halo of
2.16 um the placer packed hold chains, result registers and repair buffers
against the column edge, and the wires that run north and south along it
were routed up to four times their span (run slice-edge-1). Detailed
placement still puts cells inside the soft halo where they fit (845 in that
run), but none nearer than the rows' cut. The fakeram inputs need 50 ps of
hold at FF, and their hold buffers stand near the edge of the rows.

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

Every port delay counts from the mean clock arrival at the slice's registers
(``at_mean_arrival``), and the slice keeps what is left of the 740 ps period
after the top's share and 22 ps of uncertainty. The top's share comes from
its own paths, timed at SS with 5% derate:

- a register's clock to output is 88 ps (DFFHQNx2),
- a repeated wire on M6 and M7 costs about 0.6 ps/um (BUFx8 every 150 um,
  65 ps for the buffer and 20 ps for the wire),
- about 30 ps is kept for the skew between the top's tree and the slice's.

The write register and group memory rows were first budgeted as if their
top registers stood anywhere in the top. They stand in the strip right
above each slice, as the top's placement of run top-fp-3 shows, so their
shares were cut to what those paths take (see below the table).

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
     - ``wr_load``: the return crossbar's row request register, its select
       (two gates, 75 ps) and 361 um to the farthest slice pin: 88 + 75 +
       217 + skew 30. ``wr_data``: the texture beat select or the return
       lane register in the strip and the crossbar's levels, 232 to 328 ps
       at placement, + skew 30
     - 410 ps
     - 440 ps in
     - 278 ps
   * - ``gm_req_addr``, ``gm_req_data``
     - wire to the lane request register in the strip above the slice (31
       to 93 ps with its setup over slice 0), the register's setup of about
       50 ps, and skew 30
     - 110 ps
     - 140 ps out
     - 578 ps, for the SRAM read (364 ps at SS with its derate), the bank
       select and up to 172 um of wire to the north edge, which is not
       enough (below)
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

Every output carries 4 fF except ``alu_op_valid``, which carries 70 fF. The
top clears that bit in reset with a gate in the nearest channel, up to 76 um
from the pin, and the wire there and back to the top's port is its load.
With 4 fF the slice drove it from a small cell, and at the top the bit
arrived with a slew of 439 ps and missed by 496 ps (run top-chain-5). With
the real load the slice's repair gives it a strong driver, and the four
bits meet with 88 to 159 ps to spare at the top's placement (run
top-valid-1).

With the first split (500 ps in for the write register, 180 ps out for the
request rows) the routed slice missed at both (run slice-route-3).
``wr_load`` drives the enable of the write register's clock gate, whose
latch the tree clocks about 185 ps before the mean arrival, so of the 218 ps
that the slice kept only about 35 ps reached the latch, and it missed by 41
ps. The request rows come unregistered from the SRAM outputs of the lowest
banks, 167 um from the north edge, and missed by 27 ps. The top's placement
of run top-fp-3 (ideal clocks, placement parasitics) gives these figures
for the paths behind the two budgets:

.. list-table::
   :header-rows: 1

   * - Path at the top
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - register to ``wr_data`` pin, worst
     - 310 ps
     - 318 ps
     - 328 ps
     - 307 ps
   * - register to ``wr_load`` pin
     - 297 ps
     - 318 ps
     - 464 ps
     - 631 ps
   * - ``gm_req`` pin to request register, with setup, worst
     - 93 ps
     - 166 ps
     - 126 ps
     - 111 ps
   * - ``gm_req`` bits over 110 ps
     - 0 of 256
     - 21 of 256
     - 3 of 256
     - 1 of 256

The ``wr_data`` paths fit the new share with 80 ps to spare. The others
are what the top must still meet:

- ``wr_load`` must reach every slice within 410 ps of the top's clock edge.
  One register feeds all four slices, and at placement its net to slices 2
  and 3 is a chain of eleven small buffers. A repeated wire on M6 and M7, as
  in the derivation, or a copy of the register for each slice, meets it.
- Every ``gm_req`` bit must reach its lane request register within 110 ps
  including that register's setup, so with about 60 ps of wire, about 100
  um. The 25 bits over it at placement got two buffers each from the
  repair, where their registers were placed away from the pins.

Power grid
~~~~~~~~~~

The rails run on M1 and M2 along every row (0.018 um). Pairs of VDD and VSS
straps, 0.12 um wide and 0.072 um apart, run north to south on M5 every
5.4 um over the whole core, and they are the slice's supply pins. The
straps also cross the SRAMs, whose supply pins are M4 rails, and a macro
grid joins them there. The strap offset of 1.5 um keeps every strap clear of
the SRAM column edges, where a via would not fit. The top joins the straps
with via stacks from its M8 straps, which cross the slice every 5.68 or
5.76 um for each rail, so each strap is fed at 39 heights. The static drop is judged at 1% for the slice.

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

``scan_en`` is timed in mode func over two core cycles, because the tree
clocks the clock gates about 200 ps before their registers, and over a
single cycle their test enables missed by up to 60 ps (run slice-rtl-2).
Timing-driven placement already buffers ``scan_en``, and the stitch script
builds a tree of its own only where that has not happened.

The multicycle path rests on the scan protocol, not on a testbench
assertion. Our scan shift testbench holds ``scan_en`` at 1 from before the
first clock edge to the end, and the functional testbench holds it at 0, so
an assertion on its changes would never be exercised. The argument is
short. In functional operation ``scan_en`` is held at 0 and never changes.
In a scan test it changes only between the last shift and the capture, and
the test program applies it, like every other input, at the start of a 100
MHz tester cycle, with the clock rising 5 ns later (as the scan shift
testbench applies ``scan_in``). A new value of ``scan_en`` therefore has at
least 5 ns, more than six core periods, before the first clock edge that
samples it, and two periods (1,480 ps) is a safe bound. A test program that
changes ``scan_en`` less than 1.48 ns before a ``clk_core`` edge breaks
this, so the rule belongs to the test program's timing set.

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

SRAM timing at the corners
~~~~~~~~~~~~~~~~~~~~~~~~~~

The only Liberty view of ``fakeram_256x64`` is typical (0.7 V, 25 C), with a
flat 218 ps from clock to ``rd_out`` and 50 ps of setup and hold. We scale
it by the spread that the kit's own cells show between corners. Over their
tables, the clock-to-output of DFFHQNx1 is 1.41 to 1.59 times the typical at
SS and 0.67 to 0.73 times at FF (BUFx4 gives 1.26 to 1.59 and 0.68 to 0.78).
The constraints of both levels therefore give the SRAM:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late delay
     - Early delay
     - Setup and hold
   * - SS
     - 1.67 (1.59 with 5% OCV, 364 ps)
     - 0.90
     - 1.59 (80 ps)
   * - TT
     - 1.10
     - 0.90
     - 1.00
   * - FF
     - 1.10
     - 0.64 (0.67 with 5% OCV, 140 ps)
     - 1.00

The side of each corner that the ratio does not bound keeps the 10% that
sign-off asks of a typical-only view, which is the more pessimistic figure
there. A session that loads one corner names it (``SIGNOFF_CORNER`` at
sign-off, ``CAVY_CORNER`` in the stage reports, the slice's timing views and
flat timing). The flow's own sessions load SS and FF together. They take
the SS figures for the late delay and the setup check, and the FF figures
for the early delay and the hold check, since hold at the SRAM inputs binds
at FF. With the SS hold check at FF as well, the tree stage put about seven
hold buffers on each write data pin where three serve, and their chains
crowded the column edges (run slice-edge-1).

Every figure that passes through an SRAM still rests on the typical view,
so it is an estimate. At SS the slice's ``gm_req_*`` outputs, which leave
from the SRAM read in the same cycle, miss their 140 ps budget: 364 ps of
read, 35 ps of select and about 270 ps of buffers and wire to the north
edge gave -134.6 ps in the flow's report of run slice-derate-1 and -90.8 ps
at sign-off (slice-signoff-6).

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
SRAM clock pins are taken off the tree before it is built and joined to it
afterwards, each through a BUFx8 of its own that stands beside the SRAM's
clock pin. The buffer is fed from the net that feeds the leaf buffer of the
nearest register, so each SRAM is clocked at the depth of the registers
around it. Only a leaf that traces back through buffers alone to
``clk_core`` is taken. The tree buffers the branches behind the clock gates
too, and an SRAM hung on such a leaf is clocked only while that gate is
open. That happened in every run from slice-grt-1 to slice-route-2, where
only the equivalence check and the gate-level simulation of the final
netlist showed it.

Up to run slice-route-3 the SRAM clock pin was put on the leaf net itself.
The leaf buffers are BUFx4s sized for a few registers close by, and with an
SRAM 15 to 53 um away on the same net (two SRAMs on opposite columns, in
one case) their registers were clocked up to 82 ps after the mean arrival,
with a clock slew of 179 ps at TT. Sign-off failed port skew and clock slew
on 73 pins, for example ``u_banks.g_bank[2].read_pending`` on the leaf that
clocked both SRAMs of bank y.

With its own buffer beside each SRAM, sign-off finds every clock pin within
the slew limit of 60 ps at TT, and the port registers within 37 ps of the
mean arrival at TT and FF (run slice-close-1). At SS, 14 of the 12,672 port
registers still arrived up to 42.3 ps after the mean, the worst being
``u_buffer.g_bank[1].g_entry[0].u_entry.data_out[16]`` in the write
buffer, behind its entry's clock gate. The tree had balanced them on
straight-line wires, but their leaf buffer stood 52 um from its driver along
the west SRAM column, whose edge is full of SRAM pin wires, and the router
took that hop 116 um round through the logic. Two steps after the tree now
deal with such cases. A leaf buffer that a single-load buffer 30 um or more
away feeds along a column edge moves to the end of its registers nearest its
driver, and the driver of each net that feeds SRAM clock buffers takes the
tree's largest cell (BUFx12), since three SRAMs on one BUFx8 net left that
net's registers 33 ps late. Port skew at sign-off is then 23.3 ps at SS,
21.6 ps at TT and 20.8 ps at FF (run slice-skew-1).

The SDC is then read again against the tree, and setup and hold are
repaired with 5 ps of hold margin and 10 ps more at the SRAM inputs
(``flow/slice/cts_repair.tcl``). The tree has a latency of 356 to 373 ps
and 17 ps of skew (run slice-close-1). The clock gates sit about 220 ps
earlier in the tree than their registers, so their enables and test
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

The final slice of the build at 2bf8c89 (the database of run slice-edge-1,
variant F, with the ECO of that run's fix), drawn by
``flow/common/picture.tcl`` and reduced to 480 pixels. Lanes 0 to 3 are
green, yellow, cyan and magenta, the bank data registers red, the write
buffer dark green and the command register dark magenta along the north
edge. The lanes settle two by two as at placement, and the soft halo keeps
a sparse band beside each SRAM column.

Timing
~~~~~~

``make slice-eco`` repairs the routed database in one round of the
incremental flow (``flow/slice/eco.tcl``): timing at both corners on
extracted parasitics, the fillers taken out, a buffer on every SRAM output
net routed longer than 150 um, ``repair_design``, setup repair, hold repair
with the extra margins below, legalizing, incremental global route and a
detailed route of the changed nets, then the fillers again. Note that
extracted parasitics reach the timer only through a SPEF that is written
and read back, for each corner, which the report and view scripts do too.

The SRAM outputs drive weakly, and the router takes some of their nets far
around the congestion at the inner edges of the SRAM columns. In run
slice-close-1 the net from ``rd_out[33]`` of bank w (lanes 2 and 3) ran 370
um for a span of about 150 um and cost 280 ps of wire, and the request row
it feeds missed by 103 ps in the ECO. The repair neither buffers such a net
nor moves its route, so the ECO puts a buffer at the SRAM pin of each one
(129 nets in that run), and the incremental route then takes the two short
pieces. That took the ECO's worst setup slack from -95.8 to -18.5 ps and
its total from -1,716 to -326 ps.

The ECO sees both corners in one session, and hold at the ``wr_data`` pins
reads about 11 ps better there than at sign-off, which times one corner a
session. In run slice-route-3 the ECO passed them and sign-off found them
5.8 ps short at FF. The ECO therefore repairs hold with 20 ps less minimum
delay on ``wr_data`` (and 10 ps more uncertainty at the SRAM clock pins, as
the tree stage does), and puts the constraints back before it writes the
database.

Sign-off of the final slice (run slice-close-1) meets setup and hold in
both modes at every corner, with the budgets of "Slice port budgets":

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
   * - SS
     - +5.8 ps (``cmd_word[167]`` into the command register)
     - +19.8 ps
   * - TT
     - +55.5 ps
     - +12.5 ps
   * - FF
     - +81.2 ps
     - +7.0 ps

The flow's own report of the final database still reads -25.2 ps at SS on
four ends (``gm_req_data[70]`` and ``gm_req_addr[70]`` from bank z, lanes
2 and 3, and two SRAM write inputs).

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
Over the slices the top runs M8 straps of each rail every 5.68 or 5.76 um
(seven in every 40 um, the die's own strap among them), VSS from 3.52 um
and VDD from 6.32 um above the slice's south edge, so each of the 25 VDD
and 25 VSS straps is fed at 39 heights, 975 points a rail. The feed points
are listed in the sign-off configuration as ``[power] sources``.

``make slice-ir`` estimates the drop in the flow from the same points
(``flow/slice/ir.tcl``), at TT with the timer's default activities and each
SRAM's 3 mW on its own instance. It reads higher than sign-off, which takes
the workload's activity, but it shows what sets the drop. The slice's own
grid carries the current along the 0.12 um M5 straps to the nearest feed of
their rail, and with feeds only where the die's M8 straps cross, every 40 um
for each rail, that distance decided (run slice-route-3).

.. list-table:: Estimated worst drop by spacing of the feeds along each strap
   :header-rows: 1

   * - Feeds of a rail
     - VDD
     - VSS
   * - every 40 um (the die's M8 straps, run slice-route-3)
     - 12.7%
     - 4.5%
   * - every 10 um
     - 1.08%
     - 1.29%
   * - every 5.4 um
     - 0.77%
     - 0.87%
   * - every 5.68 or 5.76 um (the top's straps, run slice-close-1)
     - 1.15%
     - 1.13%

With the top's straps the estimate's worst points lie at the east ends of
the rows beside the east SRAM column (115.9 um, 76 um). The rows stop 2.16
um short of the column, and the slice's last VDD strap (116.2 um) lies
beyond their ends, so those row ends are fed over their M1 and M2 rails from
the strap 5.4 um further west.

Sign-off's IR check, with the workload's activity, finds a worst static
drop of 0.68% on VDD (4.77 mV at an input buffer on the south edge) and
0.65% on VSS (at the clock buffer of an SRAM of bank x), within the slice's
share of 1% (run slice-close-1). With the die's M8 straps alone it had found
3.39% and 2.03% (run slice-route-3).
