Cavy-RF specification
=====================

Cavy-RF holds the registers and the group memory of one VLIW-4 SIMD shader
engine and feeds operands to its 16 ALU lanes. It is built as two levels. The
slice partition ``cavy_slice`` is hardened once and placed four times
(``u_slice0`` to ``u_slice3``, slice *s* serving lanes 4s to 4s+3). The top
``cavy_rf`` holds dispatch, the clause sequencer and its scoreboard, the group
memory and its crossbars, the texture and export ports, the register port and
the L2 pass-through.

The ports and registers are listed in the interface document (Cavy-RF
interface). This document says what the block does and why it is built the
way it is.

Normal operation
----------------

Dispatch delivers one 128-bit clause word a cycle. A word is one of four types:
an ALU bundle, a texture fetch, a group memory operation or an export. Every
word names its wavefront (0 to 7). An ALU bundle also names one of two
contexts, each holding its own set of clause temporaries.

A register row is ``{wave[2:0], reg[4:0]}``, so each wavefront owns 32 vec4
registers. The four components x, y, z and w of all registers live in four
separate banks, one per component. A bank holds 256 rows of 16 lanes x 32
bits, and every write covers all 16 lanes of one component, because the
memories have no write mask. Lane predication is not part of this block.

An ALU bundle carries 12 sources and 4 destinations. Source *j* feeds operand
slot *j* of every lane. A source names a register component of the wavefront,
a temporary component of the bundle's context, or zero. Destination *k* is
written by slot *k* of the ALU result, so destination *k* always writes
component *k*.

The sequencer keeps five queues: one for each ALU context, one for texture
fetches, one for group memory operations and one for exports. Each cycle it
issues at most one queue head. The ALU lanes return each bundle's result
exactly ``ALU_LATENCY`` (4) cycles after its operands. Because that latency
is fixed, the top knows at issue in which cycle every ALU result reaches the
slices, and it schedules every bank port itself. The slices are data paths
driven by one command word a cycle from the top, the same word for all four
slices, so the four slices stay identical and in step.

Clause words
------------

Bit 0 is the least significant bit of ``disp_clause``. Bits that a type does
not use are ignored.

.. list-table:: Fields common to every word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 0 ALU bundle, 1 texture fetch, 2 group memory, 3 export
   * - 4:2
     - wave
     - wavefront 0 to 7

.. list-table:: ALU bundle (126 of 128 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5
     - ctx
     - temporaries context 0 or 1
   * - 6+8j+7 : 6+8j
     - src j, j = 0 to 11
     - source of operand slot j (bits 101:6)
   * - 102+6k+5 : 102+6k
     - dst k, k = 0 to 3
     - destination written with component k of the result (bits 125:102)
   * - 127:126
     - reserved
     - ignored

A source is eight bits:

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - ``0 rrrrr cc``
     - register rrrrr of the wavefront, component cc
   * - ``1 0 x ttt cc``
     - temporary ttt of the bundle's context, component cc
   * - ``1 1 xxxxxx``
     - zero

A destination is six bits:

.. list-table::
   :header-rows: 1

   * - Code
     - Destination of slot k
   * - ``1 rrrrr``
     - register rrrrr of the wavefront, component k
   * - ``0 1 x ttt``
     - temporary ttt of the bundle's context, component k
   * - ``0 0 xxxx``
     - no write

A temporary index of ``TEMPS_PER_CONTEXT`` or more is malformed. Such a source
reads zero, such a destination writes nothing, and the bundle sets the sticky
``bad_clause`` status bit. The bundle is otherwise executed.

.. list-table:: Texture fetch, group memory and export words
   :header-rows: 1

   * - Type
     - Bits
     - Fields
   * - texture fetch
     - 9:5, 13:10
     - destination register, component mask (bit c set: component c returns)
   * - group memory
     - 5, 10:6, 12:11, 17:13, 19:18
     - op (0 load, 1 store), address register, address component, data
       register, data component
   * - export
     - 9:5, 13:10
     - source register, component mask

A texture fetch or export with an empty mask does nothing but keep its place
in its wavefront's order. A group memory store whose address component equals
its data component is malformed: it writes nothing and sets ``bad_clause``.

Issue order and the scoreboard
------------------------------

Words of one wavefront issue in their acceptance order across all five
queues. Each word carries a per-wavefront sequence number, and a queue head is
eligible only when it is its wavefront's oldest unissued word. Words of
different wavefronts may pass each other.

The scoreboard is a table of in-flight writes, ``WRITE_IDS`` (32) entries.
An entry holds the written location (a register component of a wavefront, or
a temporary component of a context) and stands for exactly one write. When a
word is accepted, each of its destinations takes a free entry, and each of
its 16 fields (sources and destinations) is compared with every valid entry.
A malformed destination takes none. The word's queue entry keeps a wait mask
with one bit per table entry: the entries that match any of its sources (read
after write) or destinations (write after write). The table is read only at
this point.

When a write lands, its entry number is broadcast and cleared from every wait
mask, and the entry is freed. A queue head is ready when its wait mask is
empty, so the pick reads one registered bit per head and stays a small
arbiter. A word that finds no free entry for its destinations, or a full
queue, waits in the input register, and ``disp_ready`` is low until it moves
to its queue.

Reads after earlier reads need no wait. A write after an older read needs
none either, because a word makes all its bank reads before any younger word
of its wavefront issues (see `Bank reads`_) and every write lands later than
the read two cycles after issue. Every wait is on an older word or an older
return, so the rules cannot deadlock.

When a write lands depends on its source:

.. list-table::
   :header-rows: 1

   * - Write
     - Lands at
   * - ALU result (register or temporary)
     - 6 cycles after the bundle's execution cycle (result bypass, below)
   * - texture beat or group memory load
     - the edge at which the row is written into its bank
   * - texture beat with a wrong tag
     - the edge at which the beat is consumed

Picking a word
--------------

Among the eligible and ready heads, ALU bundles have priority. When both ALU
heads are ready, the context not picked for the last ALU bundle goes first.
The texture, group memory and export heads are served round-robin in cycles
in which no ALU head is ready, and every fourth cycle in which an ALU head
waits. A head is also held back when its resources are not free:

- an ALU bundle or export, when a bank read of its first command cycle would
  fall in a cycle in which an ALU result row is written into that bank, or
  when the bank is held for draining (see `Write merge`_);
- a texture fetch (an empty mask included), when ``FETCH_DEPTH`` (4) fetches
  are open;
- a group memory word, when both of its ``GM_CREDITS`` (2) credits are in use,
  or when its bank reads fall as above;
- an export (an empty mask included), until the export buffer is empty.

Bank reads
----------

Every bank read happens exactly two edges after the command cycle that orders
it. A bundle whose sources need at most one row of each bank executes in one
command cycle. A bundle that needs several rows of one bank (several sources
in one component but in different registers) takes more. In its first command
cycle each bank reads the row of the bundle's first register source in that
component, and the sources on those rows are loaded together with
temporaries, zero and bypassed sources. Each later command cycle reads, in
each bank, the row of the lowest source still pending, and a bank whose read
would fall on an ALU row write waits a cycle. A bypassed source takes no
later read. Only the first command cycle is checked against the calendar at
the pick.

No other word issues until the bundle's last command cycle, so it keeps its
place in its wavefront's order until its last read has been scheduled. Its
operands reach the ALU edge together, after the last read, and its last
command cycle is its execution cycle.

For example, a bundle whose sources are r0.x to r11.x needs 12 rows of bank x
and, with none of them bypassed and no ALU row written into bank x meanwhile,
takes 12 command cycles. A texture fetch of the same wavefront that writes r11
issues only after the last, so its beat for r11.x lands after the bundle has
read the old value. A bundle executed at command edge c that writes r1.y is
followed by a bundle of the same wavefront reading r2.y in slot 2 and r1.y in
slot 5, ready at c + 6. Bank y reads r2.y, and r1.y is taken from the result
register, so the second bundle executes in one command cycle and its operands
are at the ALU edge after c + 10.

Throughput
----------

A bundle issues every cycle while its sources are in temporaries or in
distinct components, no bank write falls on its read cycle, and none of its
sources or destinations waits for an older write. This is the throughput
target. A stream of bundles that each write the same temporary component does
not reach it, because each waits six cycles for the one before (write after
write). Writes to temporaries never slow the stream, and register writes
slow it only where a read would fall on an ALU row's bank write.

Slice pipeline and latencies
----------------------------

Edges count core clock edges. A value "at En" is in a register loaded by
edge n. E0 is the edge at which the word is accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - ALU bundle
     - Group memory load
   * - E0
     - accepted into the input register
     - accepted into the input register
   * - E1
     - scoreboard compared, queue entry written with its wait mask
     - queue entry written
   * - E2
     - pick, issue register
     - pick, issue register
   * - E3
     - slice command register
     - slice command register
   * - E4
     - bank SRAMs sample the read, temporary selects registered
     - bank SRAMs sample the address (and store data) read
   * - E5
     - bank data and temporary reads registered
     - lane request register in the top, above its slice
   * - E6
     - operand registers drive the ALU edge
     - second lane request register in the strip, with the lanes compared
       pairwise
   * - E7
     -
     - round register, the mask of the lanes served
   * - E8
     -
     - each bank decodes its lanes from the round, and its SRAM samples the
       granted request
   * - E9
     -
     - per-lane return registers, loaded by the return crossbar
   * - E10
     -
     - slice write register
   * - E11
     -
     - register bank write in each slice

The clause latency is 6 cycles, from the accepting edge E0 to the edge E6 that
loads the operand registers (limit 7). The group memory load latency is 9
cycles, from the issuing edge E2 to the bank write at E11 (limit 9). Both hold
with an empty pipeline, no bank conflict and a free bank port. A bench that
samples the ports at rising edges sees ``alu_op_valid`` high at the edge after
the one that loads the operand registers, so it subtracts one. The load
latency is not visible at the ports: the top measures it for every load and
keeps the last figure in the ``gm_load_latency`` register.

A group memory store follows the load's column up to its round register, R
(E7 with no conflict). Its data crosses to the banks in two parts (see
`Group memory`_), so its bank reads and writes one edge later than a load's
bank would read:

.. list-table::
   :header-rows: 1

   * - Edge
     - Group memory store round
   * - R
     - round register, the mask of the lanes served
   * - R + 1
     - each bank decodes its lanes from the first part and registers the
       row, the kept lane of each half, data bits 9:0 and its store flag
   * - R + 2
     - the bank registers data bits 31:10 of its kept lanes, and its SRAM
       samples the read of the row
   * - R + 3
     - the SRAM samples the write of the merged word

The clause path keeps its spare cycle for a transport register if the layout
needs one. The group memory path has spent its spare cycle on the register
of lane comparisons, which keeps the grant cycle short. Back-pressure, bank conflicts and a busy write port add cycles. A
bundle with *n* command cycles adds n - 1. A load whose lanes fall on *m*
rows of one group memory bank adds m - 1, and a load whose row finds its bank
busy waits in the write buffer until the bank is free.

A bundle's command cycle is named by the edge that loads it into the top's
issue register (E2 for a bundle of one command cycle). For a bundle executed
at command edge *c*, the slice command register loads at c + 1, the banks
read at c + 2, the operand registers load at c + 4, the ALU lanes drive the
result ``ALU_LATENCY`` cycles later, the slice samples it into its result
register at c + 9, and the result is written into its banks and temporaries
at c + 10.

Result bypass
-------------

An ALU write lands, for the scoreboard, six cycles after its bundle's
execution cycle, before its bank and temporary writes. A reader that issues in
that window takes the value from the slice's result registers:

.. list-table::
   :header-rows: 1

   * - Reader's command edge, after the writer's execution edge
     - Source of a register component
     - Source of a temporary
   * - 6
     - result register
     - result register
   * - 7
     - delayed result register
     - delayed result register
   * - 8
     - (bank read held back by the calendar)
     - temporaries
   * - 9 or later
     - bank
     - temporaries

Only ALU operands can take the bypass. An export or a group memory word that
reads a register component written by a bundle executed six or seven cycles
earlier is held back until its bank read falls after the bank write.

The result register and the delayed result register each hold one bundle's
four components. The top compares each source of the word in its first
command cycle with the destinations of the bundles executed six and seven
cycles earlier, and selects the bypass in the command word.

Write merge
-----------

Each bank port does one read or one write a cycle. Rows reach a bank from two
places: the result register (ALU results, one row per component per bundle),
and the slice's write register ``wr_*`` (texture beats and group memory loads,
one row a cycle for one bank). Each bank has a write buffer of
``WRITE_BUFFER_DEPTH`` (2) rows for rows from the write register.

The top keeps a calendar for each bank: the reads ordered for the next two
cycles and the ALU rows due in the next ten. A bank's port is given, in
this order of priority, to the read ordered for the cycle, to an ALU result
row, to the oldest buffered row, and to the row in the write register. A row
in the write register that does not get the port is pushed into the buffer.
An ALU row never meets a read, because a read that would fall on it is held
back, at the pick or in a later command cycle of a bundle (see `Bank reads`_).
So the buffer only receives rows from the write register.

A texture beat or a load row is sent to the write register only when its
bank's buffer has room for it, counting the rows already sent but not yet
landed and assuming no draining. A texture beat is therefore accepted only
when a buffer row is free in its bank, and a load row waits in the top's
return register for room. No row is ever lost.

A buffered row that has waited ``DRAIN_LIMIT`` (8) cycles holds its bank: no
word that reads the bank or writes a row into it issues until the row has
drained. ALU rows already ordered for the bank all arrive within ten cycles, so
the row then gets the port. Without this rule a stream of reads of one bank could hold a texture
beat, and with it every later beat, for as long as the stream lasted.

Because buffered rows drain before a newly arriving row and a row's write
lands only when it reaches its bank, no reader ever needs a value from the
write buffer, and two writes of one register component always reach the bank
in program order.

An ALU write lands six cycles after its bundle's execution edge c, before its
row reaches the bank at c + 10, so a younger texture fetch or load of the
same register component can issue at c + 6. Its row still reaches the bank
after the ALU row. The fetch opens at c + 6, ``tex_ready`` (a register) can
first be high in the cycle after c + 7, the beat is accepted at c + 8, enters
the write register at c + 9 and meets the ALU row at c + 10, where the ALU
row has the port and the beat goes to the buffer. A load issued at c + 6
writes at c + 15. This margin is exactly zero for the texture path, so any
change that shortens the path from fetch issue to bank write must add a
guard that keeps a write-register or buffered row off the port while an ALU
row of the same bank row is due.

Temporaries
-----------

Each lane holds two contexts of ``TEMPS_PER_CONTEXT`` vec4 temporaries in
flops. Each cycle every lane makes 12 scalar reads, one per operand slot, and
up to 4 writes, one per result component. Slot k's result can only be written
to component k of a temporary, so each temporary component has one write
source. Temporaries are not reset, and their contents are undefined until
written.

``TEMPS_PER_CONTEXT`` is set in the package, never by an instance override.
It was chosen after the first synthesis so that a slice comes nearest to
70,000 cells (see `Sizes and outline`_).

Texture returns
---------------

A texture word opens a fetch when it issues. It issues no read. Fetches are
kept in issue order, which for texture words is their acceptance order. The
texture unit returns the beats of each fetch in the order of their fetches,
one beat per set bit of the mask, in component order x to w. A beat carries 16
lanes x 32 bits of one component and a 24-bit tag
``{14'b0, wave[2:0], reg[4:0], comp[1:0]}``.

Every beat belongs to the oldest open fetch. ``tex_ready`` is high only when
the oldest open fetch exists, its word has issued, the write register is free
in the beat's cycle and the buffer of the target bank has room. Its tag is
only checked: when the tag differs from the expected one, the beat is
consumed, nothing is written, the pending write of that component is cleared
and the sticky ``tex_tag_error`` status bit is set. The fetch then moves on as
if the beat had been written, so one bad beat never stalls the port.

Group memory
------------

The group memory is 32 KB in 16 banks, each one ``fakeram_256x64``. It is
dword-interleaved: for a dword address ``a[12:0]`` the bank is ``a[3:0]``, the
half of the 64-bit word is ``a[4]`` and the row is ``a[12:5]``. Each lane takes
its address from bits 12:0 of its address component; higher bits are
ignored.

A group memory word reads its address component (and, for a store, its data
component) two edges after issue. The slices send these rows to the top
unregistered, and the top registers them per lane above each slice. The
request crossbar is split in three cycles. In the first, the word moves to the
second request register, which lies in the strip between the banks, and
every pair of lanes is compared (same bank, same row), registered with the
word. In the second, the lanes served in the round are worked out from these
comparisons and the pending lanes, and registered as one lane mask. In the
third, each bank decodes its own lanes from the mask and their addresses,
and its SRAM samples the granted row.

The second request register keeps each lane's 13 address bits and all 32
data bits for as long as the word is there. The hop from it to the banks is
the lane broadcast, which every bank and every SRAM pair's return select
take. Since loads carry no data, the broadcast has 23 wires a lane rather
than the 45 that the address and data would take together, and a store's
data crosses them in two parts:

.. list-table:: Lane broadcast
   :header-rows: 1

   * - Part
     - Driven
     - Bits 22:0
   * - first
     - in every cycle but the one below
     - ``{data[9:0], address[12:0]}``
   * - second
     - in the cycle after the lane's own round, for a store
     - ``{1'b0, data[31:10]}``

A lane's round is the cycle in which the round mask holds it (the third
cycle above). Each lane keeps to its own round, so a lane still waiting for
a later round drives its first part while an earlier lane of the same store
drives its second.

Lanes that hit one row of a bank share one access. Lanes on different rows of
one bank are served in lane order, one row a cycle. A store is a
read-modify-write of the 64-bit word, because the macro has no write mask.
Where two lanes of one store write one dword, the highest lane wins, and it
is the kept lane of that half of the word. Which lanes are kept is worked out
in the cycle after the word reaches the second register, which is no later
than the cycle of its first round.

By the time a store row is written, the second request register may hold the
next word, so each bank registers what the rest of the store needs from the
first part. With the round register loaded at edge R:

.. list-table:: Store registers of each bank
   :header-rows: 1

   * - Register
     - Bits
     - Loaded at
   * - row
     - 8
     - R + 1, when the bank takes a store row
   * - kept lane of each half, with a valid bit
     - 2 x 5
     - R + 1, when the bank takes a store row
   * - data bits 9:0 of each half
     - 2 x 10
     - R + 1, when the bank takes a store row
   * - store flag
     - 1
     - R + 1, set when the bank takes a store row and cleared otherwise
   * - data bits 31:10 of each half
     - 2 x 22
     - R + 2, from the kept lanes' second parts
   * - merge flag
     - 1
     - R + 2, a copy of the store flag

The SRAM samples the read of the registered row at R + 2, and the word with
the kept halves merged in at R + 3. A store therefore holds its bank for two
cycles, and its read comes one edge after the single read that a load in
the same round would make at R + 1. A core reset clears the store and merge
flags, so a store row is written whole, or not at all if the reset takes
effect before R + 2, the edge that sets its merge flag.

A bank that takes a store row sits out the next round. A row taken in that
round would read the SRAM in the cycle of the first row's write and reload
the bank's store registers before it. Store rows on one bank therefore come
every second cycle, while other banks go on taking rows of the same store in
between. For example, a store whose 16 lanes fall on 16 rows of bank 0 has
its rounds at R, R + 2 and so on to R + 30, which takes 31 cycles, and
writes its last row at R + 33. A load on the same lanes has its 16 rounds
in 16 cycles.

A load completes for all 16 lanes before its data returns. The return
crossbar sits on the SRAM outputs and loads a 32-bit return register for each
lane in the cycle after the lane's access, so lanes served in earlier rounds
simply wait there. The crossbar is built as two chains for each lane through
the eight SRAM pairs: one runs east from pair 0 to the last pair west of the
lane's slice s (pairs 0 to 2s-1), the other runs west from pair 7 to pair 2s,
and each link ORs in the pair's four dwords that the lane selected. So only
one 32-bit word of each lane crosses any point of the strip. Each lane has a
return register at the end of each chain, and a flag beside them tells which
one holds the lane's dword. The return registers load the slices' write registers directly, and
each slice writes one full bank row.

A word moves to the second request register only in the cycle after the last
round of the word before it, or for a store in the cycle after that, and is
granted in the next. A store stays the extra cycle because the lanes of its
last round drive their second parts from the register in it. So a load is
never granted in the cycle right after another load's last round, and the
second of two back-to-back loads takes 10 cycles. After a store whose last
round is registered at R, the next word's first round is registered at
R + 3 at the earliest and its SRAM access falls at R + 4, after the store's
last write. Group memory words thus complete in issue order, and a load sees
every older store. At most ``GM_CREDITS`` (2) group memory words are between
issue and their last grant, which is the number of lane request registers,
so a request register is never overwritten.

The register port reaches the group memory through a window of 8,192 dwords
(see the interface document). A window access waits until no group memory
word holds a credit, and takes both credits while it runs. It is loaded into
lane 0 of the lane request register and served as a one-lane load or store,
and it follows the same move rule as a word. A window read right after a
store is therefore granted no earlier than a load would be, and reads the
stored dword, although the store's credit is back in the sequencer at
R + 2, before its last write.

Export
------

An export word reads its register's masked components from the banks two
edges after issue, all in one cycle. The rows are captured into the top's
export buffer at c + 4, which holds one word (four beats of 512 bits). The
first beat is on the port after c + 5, and the beats leave on
``exp_*`` one beat per component, x first, as ``exp_ready`` allows. The next
export issues when the buffer is empty.

Register port
-------------

The register port runs on ``clk_reg`` (100 MHz). The outside master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
answers with ``reg_ack`` and, for a read, ``reg_rdata``, the master lowers
``reg_req`` and the block lowers ``reg_ack``. Most registers live in the core
domain. The port passes each access to the core by a four-phase request and
acknowledge through two-flop synchronizers, with the address and data held
stable while the request is up. The core acts on the rising edge of the
synchronized request.

Resets
------

Each clock domain has its own active-low reset pin. Each pin enters its domain
through a reset synchronizer of two flops, which synchronizes both the
assertion and the release, followed by a third flop. The third flop drives
the synchronous resets of the domain and gates its port handshakes in the
same cycle, so every path from reset is timed like any other path. In the
core domain it is repeated by registers loaded from the second flop, which
change on the same edges as the third: one for the sequencer and the core
registers, one for the group memory, and one beside each slice's
``alu_op_valid`` gate. In the fabric domain, 18 such registers beside the
second L2 stage clear it and gate ``l2_out``, each for 32 bits of the bus.
The copies are loaded from the second flop rather than the first, because
copies of a first flop that goes metastable could resolve apart and leave
reset on different edges.

``test_mode`` bypasses the synchronizers. The first L2 stage and ``l2_out``
then follow the pin at once, and the reset registers of the core domain and
of the second L2 stage load the pin and follow it one edge later.

A reset takes effect at the third edge of its clock after the pin falls, and
ends at the third edge after it rises. From the edge at which it takes effect
to the edge at which it ends, no port of the domain accepts a transfer:
``disp_ready``, ``tex_ready`` and ``reg_ack`` are low, ``alu_op_valid`` and
``exp_valid`` are low and ``l2_out`` is zero. The top leaves core reset at edge
m, the slices at m + 2 (their reset comes through a register in the top and
one at the slice's edge), and the first command reaches a slice no earlier
than m + 3. A word can be accepted at edge m + 1.

The texture unit shares the engine's core reset, so no beat of a fetch opened
before a core reset arrives after it. The ALU lanes share it too, and no
result of a bundle delivered before a core reset arrives after it.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Queues, scoreboard, sequencer, calendar, write buffers, group memory
       pipeline, open fetches, export buffer, status bits and counters are
       cleared. Words and beats in flight are dropped. SRAM contents and
       temporaries are kept. An open register access ends as described
       below.
   * - ``rst_fabric_n``
     - The two L2 stages are cleared and ``l2_out`` is zero. Nothing else.
   * - ``rst_reg_n``
     - The register port's own state, its sticky ``aborted`` bit included,
       is cleared and ``reg_ack`` is low. The core completes any access it
       has started and then waits for a new request. A write the core has
       applied stays applied. The master shares this reset. It holds
       ``reg_req`` low while the reset is in effect, and an access open when
       the reset takes effect is dropped.

A core reset during a register access is handled as follows. The core holds
an abort flag from the edge at which its reset takes effect until the
register side has acknowledged it through the synchronizers, so even a reset
shorter than a ``clk_reg`` period is seen. When the register side sees the
flag, it drops its request to the core and forwards no new request until the
flag has cleared. A request made while the core is in reset therefore waits
and is served after it.

An access that the core has not served when the reset takes effect ends with
``reg_ack``, zero data and ``aborted`` set. One that it served just before may
complete normally, or end as aborted with its write applied, because the
core's acknowledge and its abort flag reach ``clk_reg`` through separate
synchronizers. After its reset the core acts only on a request that it has
seen low first, so a write is never applied twice. A request raised in the
two or three ``clk_reg`` cycles after a core reset takes effect, before the
register side has seen the abort flag, is forwarded and then ends as
aborted. It is not served after the reset.

SRAM contents survive every reset and are not defined after power-up.

Errors
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - texture tag mismatch
     - beat consumed, nothing written, pending write cleared,
       ``tex_tag_error`` set
   * - temporary index out of range, or a store with equal address and data
       components
     - the malformed field is dropped as stated above, ``bad_clause`` set
   * - register access cut by a core reset
     - completes with zero data, ``aborted`` set

Status bits are sticky and cleared by writing one to them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uses
   * - ``clk_core``
     - 740 ps (1.35 GHz)
     - everything but the two below, and all four slices
   * - ``clk_fabric``
     - 1.0 ns
     - the L2 pass-through only
   * - ``clk_reg``
     - 10 ns
     - the register port

The three clocks are asynchronous. Each clock may run at any frequency up to
the one in the table, in any ratio to the others. ``clk_fabric`` and
``clk_reg`` may stop, and core traffic does not depend on them. Only the
register port crosses between the clocks. Every crossing and asynchronous
input is bounded by ``set_max_delay`` of one core period.

There are two modes, ``func`` and ``shift``. In ``shift`` all three clock
ports run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Scan is full
mux-D, with chains of at most 1,000 flops, each in one clock domain, stitched
by location after placement. No chain ends on the first stage of a
synchronizer. Clock gates are ICG cells behind a wrapper, with the test enable
on ``scan_en``. A reset follows every return to ``func``.

L2 pass-through
---------------

The 576-bit L2 return bus to the next engine enters on the west edge as
``l2_in`` and leaves on the east as ``l2_out`` through two ``clk_fabric``
registers. A value on ``l2_in`` at edge n appears on ``l2_out`` after edge
n + 1 and is taken by the next engine at edge n + 2. The bus has no other
connection. Its first stage sits in the channel between slices 0 and 1 and
its second between slices 2 and 3, with repeaters between slices 1 and 2.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TEMPS_PER_CONTEXT``
     - 5 (accepted 2 to 6)
     - vec4 temporaries per context and lane
   * - ``ALU_LATENCY``
     - 4
     - cycles from operands to results at the ALU edge
   * - ``WRITE_BUFFER_DEPTH``
     - 2
     - rows per bank write buffer
   * - ``QUEUE_DEPTH``
     - 4
     - entries of each of the five queues
   * - ``WRITE_IDS``
     - 32
     - scoreboard entries (in-flight writes)
   * - ``FETCH_DEPTH``
     - 4
     - open texture fetches
   * - ``GM_CREDITS``
     - 2
     - group memory words between issue and last grant
   * - ``DRAIN_LIMIT``
     - 8
     - cycles a buffered row waits before it holds its bank

Sizes and outline
-----------------

The first synthesis of the slice, with every register kept, gave 57,960
cells at four temporaries per context, 68,106 at five and 81,811 at six. Five
comes nearest the planned 70,000, so ``TEMPS_PER_CONTEXT`` is 5. The top's own
logic came to 65,181 cells, a third above the plan's 40,000 to 50,000, mostly
in the sequencer's scoreboard and export buffer and in the group memory
crossbars. Both are within the sign-off ceilings of 140,000 and 90,000
cells.

Both levels start at 57% utilization. The slice outline is 134.784 x 224.64
um and the die 565.92 x 282.96 um, with 8.928 um channels between the slices
and a north strip of 58.32 um for the 42 um group memory SRAMs. The
derivations are in the implementation notes (Cavy-RF implementation,
"Outline", and Cavy-RF top implementation, "Outline").
