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

The steps, with the figures of run ``build/cavy_slice/synth`` (RTL with
``TEMPS_PER_CONTEXT`` = 5):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Cell area
     - synthesized cells, flops as scan flops
     - 11,193 um2
   * - SRAM area
     - 8 x 16.72 x 42 um
     - 5,618 um2
   * - Core area
     - (cells + SRAMs) / 0.57
     - 29,493 um2
   * - Core width
     - sqrt(core area / 1.7)
     - 131.7 um
   * - Die width
     - core width + 2 x 1.08 um, up to a multiple of 1.152 um
     - 134.784 um
   * - Die height
     - core area / core width + 2 x 1.08 um, up to a multiple of 2.16 um
     - 224.64 um
   * - Core
     - die less 1.08 um on each side
     - 132.62 x 222.48 um
   * - Utilization
     - (cells + SRAMs) / core
     - 57.0%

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
below the core edge.

Rows are cut 1.08 um from the SRAMs. Global placement keeps a further soft
halo of 2 um (``MACRO_PLACE_HALO``), which repair and hold buffers may use,
since the fakeram inputs need about 50 ps of hold at every corner.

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
``build/cavy_slice/place/scan_chains.tsv``.

The slice has one domain, ``clk_core``, and 12,672 flops, so each of its 16
chains holds 792 flops. The clock gates are the RTL's ICG cells, with their
test enable on ``scan_en``.

``scan_en`` is timed in mode func at the core clock. Timing-driven
placement already buffers it, and the stitch script builds a tree of its
own only where that has not happened.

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

Synthesis puts a price on wire (``wire_price`` 0.5 in ``tools/synth.tcl``).
The twelve temporary read ports of each lane read 40 temporary components
of 32 bits each, and without the price they left over half of the slice
above its routing capacity. With the price the reads become trees of
multiplexers, which cost 18% more cells and cut the tracks over 115% of
capacity to a sixth (21,860 to 3,391 with six temporaries a context).

Runs
~~~~

Run ``make slice-place`` on the RTL with ``TEMPS_PER_CONTEXT`` = 5, timed at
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
