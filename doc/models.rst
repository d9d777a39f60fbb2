Cavy-RF models
==============

Two Murphi models check the ordering rules of the clause sequencer, the bank
ports and the texture and export ports. The message model lets dispatch, the
sequencer, the banks, the ALU, the group memory, the texture unit and the
export port exchange messages in any order the protocol allows, and finds the
races that do not depend on latencies. The pipeline model moves the same blocks
one core clock edge at a time, with the tables, the calendar and the buffers of
the specification, and finds the races that the latencies leave open. Both run
short programs of two wavefronts and compare each read with a replay of the
program of its wavefront.

Running the models
------------------

``make -C model model`` translates each model with rumur, compiles the
generated C with ``cc -O2 -mcx16`` and checks it with four threads under a
limit of 300 s. The target fails when a model reports an error or a deadlock,
or when it is still running at the limit. Logs and error traces go to
``build/model/guarded/``. Both models are built with the port rule described
under `Findings`_ unless ``ROW_GUARD=false`` is given, which builds them into
``build/model/spec/`` and shows the counterexample.
``make -C model deps`` installs the Debian package ``rumur``. CI does not run
the models.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Models
   * - wavefronts
     - 8
     - 2
   * - registers per wavefront
     - 32
     - 2 (r0, r1)
   * - components and banks
     - 4
     - 2 (x, y)
   * - sources per bundle
     - 12
     - 3
   * - temporaries per context
     - 4
     - 1 (pipeline model only)
   * - ``QUEUE_DEPTH``
     - 4
     - 2
   * - ``WRITE_IDS``
     - 32
     - 4
   * - ``FETCH_DEPTH``
     - 4
     - 2
   * - ``WRITE_BUFFER_DEPTH``
     - 2
     - 2
   * - ``GM_CREDITS``
     - 2
     - 2
   * - ``ALU_LATENCY``
     - 4
     - 4 (pipeline model)
   * - ``DRAIN_LIMIT``
     - 8
     - 2 (pipeline model)
   * - words per wavefront
     -
     - 3, and 4 in pipeline program 2
   * - beats with a wrong tag
     -
     - at most one per run

Each model picks one of its programs at reset, and everything around the
block is free. Dispatch may offer the next word of either wavefront or nothing, the
texture unit may hold a beat back or send it with a wrong tag, ``exp_ready``
may stay low, and in the pipeline model a group memory word may take one extra
grant cycle. The texture unit learns of a fetch when the word is accepted, and a
beat can therefore wait on ``tex_valid`` before its fetch has issued.

Message model
-------------

``model/cavy_messages.m`` has no clock. Dispatch offers clause words, the
sequencer takes them into its queues with their wait masks and issues any
eligible head whose wait mask is empty, and issue sends the bank reads. The ALU
returns results, the texture unit sends beats into the write register and the
buffers, the group memory grants words in issue order and the export port sends
beats. A receiver that gets a message it does not expect in its state stops the
run. Examples are a bank read for a word that reads nothing, a beat that is not
for the oldest open fetch, a landing for a write that has no entry and an
export row with no export open.

Three latency facts are kept as rules, because without them the model would
report orders that the hardware cannot produce. Reads get the bank port before
any write, as the calendar gives them. An ALU result is returned only when no
read is waiting, since reads are made two edges after their command and results
ten edges after execution. A load row is written only after the ALU rows that
had landed when the load issued, since a load needs eight cycles to reach its
bank and a landed ALU row at most four. A read takes the newest ALU row that
has landed but is not yet in its bank, which stands for the result bypass.

The model checks that each read returns the value of the replay, that writes
of one register component reach the bank in program order, that a beat is
taken only for the oldest open fetch, and that the final banks and group
memory match the replay. A liveness property requires that the programs can
still retire from any reached state, and a state with no move left is reported
as a deadlock.

Pipeline model
--------------

``model/cavy_pipeline.m`` holds the input register, the write ID table with its
wait masks and landing broadcasts, the per-wavefront sequence numbers, the five
queues and the pick with its priorities and hold-back rules. It also holds the
issue stage, which keeps a bundle with two rows of one bank for two command
cycles, the calendar of reads ordered for the next two edges, the ALU result
pipe, the temporaries, the write register and the write buffers with their
admission rule and drain-limit hold. The group memory pipe with its credits and
return register, the open fetches with the ``tex_ready`` rule and the export
buffer complete it. The latencies are those of the specification, measured from
the command edge c.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - bank read
     - c + 2
   * - ALU write lands for readers
     - c + 6 after the execution edge
   * - bank and temporary write of an ALU row
     - c + 10 after the execution edge
   * - last group memory grant
     - c + 5
   * - load row written into its bank
     - c + 8

Only the stalls and bypasses that the specification states are modelled.
Where it leaves a choice, the model takes the one listed under `Decisions`_.

The model checks that each read returns the value of the replay, whether it
comes from a bank, a result register or the temporaries, that no read meets an
ALU row on a bank port, that writes of one register component reach the bank in
program order, that no row is pushed into a full buffer, and that the final
banks and group memory match the replay. A buffered row carries a wait
counter, and an invariant bounds it by ``DRAIN_LIMIT`` + 11 edges, which covers
the wait before the hold, the ALU rows already in the calendar and the port
itself. A pipeline that can no longer move reaches a state from which all clock
edges lead back to the same state, and rumur reports it as a deadlock. A proof of
liveness is left out here because it took longer than the limit.

Programs
--------

A bundle is written as its sources, an arrow and its destinations. For
example, ``r0.x t.y -> r1.x`` reads r0.x and component y of the temporary of
its context and writes r1.x. ``[r1.y]`` is a group memory address and ``exp r0.xy`` an export
with mask xy. Bundles of wavefront w use context w unless marked.

.. list-table:: Message model
   :header-rows: 1

   * - Program
     - Wavefront 0
     - Wavefront 1
     - Collision
   * - 0
     - ``r0.x r1.x r0.y -> r0.y``, ``tex r1.xy``, ``exp r1.xy``
     - ``r0.x r1.x -> r1.x``, ``tex r0.x``, ``exp r0.x``
     - two-row bundles, then fetches that overwrite their sources
   * - 1
     - ``-> r0.x``, ``load [r1.y] -> r1.x``, ``tex r0.x``
     - ``r0.x r1.x -> r1.y`` (context 0), ``tex r0.x``, ``exp r0.x``
     - ALU row, load row and beats for bank x while reads keep it busy
   * - 2
     - ``store [r0.x] r1.y``, ``load [r0.x] -> r0.y``, ``exp r0.xy``
     - ``tex r1.xy``, ``r1.x r1.y -> r0.x`` (context 0), ``exp r0.x``
     - store and load order, fetch feeding a bundle
   * - 3
     - ``tex r0.x``, ``r0.x -> r0.x``, ``exp r0.x``
     - ``-> r1.y``, ``r1.y -> r1.y``, ``exp r1.y``
     - read and write after a fetch and after a bundle
   * - 4
     - ``tex`` with an empty mask, ``tex r1.x``, ``r1.x -> r1.y``
     - ``tex r0.y``, ``load [r0.y] -> r1.x``, ``exp r1.x``
     - empty fetch, two open fetches, load behind a fetch of its address

.. list-table:: Pipeline model
   :header-rows: 1

   * - Program
     - Wavefront 0
     - Wavefront 1
     - Collision
   * - 0
     - ``r0.x r1.x r0.y -> r0.y``, ``tex r1.xy``, ``exp r1.xy``
     - ``r0.x r1.x r1.y -> r1.x``, ``tex r0.x``, ``exp r0.x``
     - two-row bundles, then fetches that overwrite their sources
   * - 1
     - ``-> r0.x``, ``load [r1.y] -> r1.x``, ``tex r0.x``
     - ``r0.x r1.x -> r1.y`` (context 0), ``tex r0.x``, ``exp r0.x``
     - ALU row, load row and beats for bank x while reads keep it busy
   * - 2
     - ``tex r0.x``, ``-> r1.x``, ``exp r0.x``
     - ``r0.x r1.x ->`` four times
     - a stream of bank x reads and an ALU row against a buffered beat
   * - 3
     - ``-> r0.x t.y``, ``r0.x t.y -> t.x t.y``, ``exp r0.x``
     - ``-> r1.y``, ``r1.y -> r0.x``, ``store [r1.y] r0.x``
     - result bypass of registers and temporaries at every distance
   * - 4
     - ``store [r0.x] r1.y``, ``load [r0.x] -> r0.y``, ``exp r0.xy``
     - ``tex r1.xy``, ``r1.x r1.y -> r0.x`` (context 0), ``exp r0.x``
     - store and load order, fetch feeding a bundle
   * - 5
     - ``-> r0.x``, ``tex r0.x``, ``exp r0.x``
     - ``-> r1.y``, ``load [r0.x] -> r1.y``, ``exp r1.y``
     - texture and load rows behind an ALU row of the same register

With two registers a bundle needs at most two rows of one bank, and the
longest bundle in the models takes two command cycles.

Results
-------

The figures below come from ``make -C model model`` and
``make -C model model ROW_GUARD=true``. Building each model with rumur and cc
takes about another 30 s. The state count at an error changes a little from run
to run because four threads share the search.

.. list-table::
   :header-rows: 1

   * - Model
     - Rules
     - States
     - Rules fired
     - Time
     - Result
   * - ``cavy_messages``
     - as specified
     - about 23,000
     - about 61,000
     - under 1 s
     - writes out of program order
   * - ``cavy_pipeline``
     - as specified
     - about 562,000
     - about 1,129,000
     - 13 s
     - writes out of program order
   * - ``cavy_messages``
     - ``ROW_GUARD=true``
     - 936,229
     - 3,732,181
     - 41 s
     - pass
   * - ``cavy_pipeline``
     - ``ROW_GUARD=true``
     - 1,566,353
     - 4,163,627
     - 48 s
     - pass

With the guard, no buffered row waited more than 6 edges. Without the
drain-limit hold, the four two-row bundles of pipeline program 2 keep a row
waiting 8 edges, and a longer stream of reads would keep it waiting longer.

Findings
--------

Texture row overtakes an older ALU row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models find that writes of one register component can reach the bank out
of program order, so the rules as written are wrong. In pipeline program 5 a
bundle of wavefront 0 with no sources and destination r0 in slot x executes at
edge c. Its write ID clears at c + 5, and the texture fetch of r0.x issues at
c + 6. The beat is taken at c + 8 and, with the port free, its row is written
at c + 9. At c + 10 the bundle's ALU row is written over it, and r0.x keeps the
ALU result. The message model shows the same order in its program 1, with a
load between the two words. The rule under Write merge that two writes of one
component reach the bank in program order holds only among rows from the write
register. An ALU write lands for the scoreboard four cycles before its row
reaches the bank, and a texture row can be written in those four cycles. Load
rows are safe, because a load writes its bank at least eight cycles after it
issues.

The models take a beat into the write register at the edge at which it is
accepted, and treat ``tex_ready`` as a function of that cycle's state. The
design registers ``tex_ready`` and has a texture input register in front of
the write register, so its path from fetch issue to bank write is two edges
longer, and the beat meets the ALU row at c + 10, where the ALU row has the
port. The specification now states this timing argument and its zero margin
under Write merge. The models keep their shorter path and stand in for the
design's timing with a port rule (``ROW_GUARD``): a row from the write
register or from a write buffer does not take the port of its bank while the
calendar holds an ALU row for the same bank row. The rule is on by default, so
``make -C model model`` checks the rules as the design keeps them, and
``ROW_GUARD=false`` shows the counterexample. Nothing in the design
implements the guard. If the texture path is ever shortened, the guard must
go into the write merge.

For a testbench, wavefront 0 sends, back to back, a bundle whose sources are all
zero and whose destination 0 is r0, a texture fetch of r0 with mask x and an
export of r0 with mask x. The texture unit holds ``tex_valid`` high with the
r0.x beat and its correct tag from the cycle the fetch is accepted, and
``exp_ready`` is high. The export beat must carry the texture data.

Exports and group memory words need the result bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Export and Group memory sections say that these words read the banks two
edges after issue, while Result bypass speaks of any reader that issues in the
window. An export that issues six or seven cycles after the bundle that writes
its register reads the bank at c + 8 or c + 9, before the ALU row is written at
c + 10, and the pick holds back only a read that falls on c + 10. The models
give all register reads the bypass. When exports and group memory words read
the banks only, the pipeline model reports a wrong export row in program 3. The
bundle writing r0.x executes at c, the export of r0.x issues at c + 7 and reads
bank x at c + 9. The specification now settles this the other way: an export or
group memory word that reads a register written six or seven cycles earlier is
held back until its bank read falls after the bank write. The models were not
changed to that rule, so they check a design with more bypass paths than the
one built. The testbench case below covers the rule that was built.

For a testbench, wavefront 0 sends a bundle writing r0.x and directly behind it
an export of r0 with mask x, with ``exp_ready`` high. The export issues at c + 6
and must carry the bundle's result. The case is repeated with one and two idle
dispatch cycles between the two words, and with a store whose data is r0.x in
place of the export.

Decisions
---------

The specification does not settle the following points. The models take the
choice given here, except where `What the models leave out`_ says otherwise,
and the RTL must take the same one or the models must change with it.

- An ALU write clears its wait bits at c + 5, and a reader can take command
  edge c + 6, the earliest one in the bypass table.
- A word written into its queue at the edge at which a matching write lands
  must not keep that bit. The compare sees the table after the landings of that
  edge. A variant that compares with the table before the edge hangs in
  pipeline program 3, when the second bundle of wavefront 1 reaches its queue
  five edges after the first one executes. A testbench reproduces it by
  sweeping the dispatch gap between a bundle writing r1.y and a bundle reading
  r1.y from 0 to 10 cycles.
- In the first command cycle of a bundle that needs several rows of one bank,
  each bank reads the row of the bundle's first register source in it. Each
  later command cycle reads, in each bank, the row of the lowest source still
  pending, and a bank whose read would fall on an ALU row write waits a cycle.
  Only the first command cycle is checked against the calendar at the pick,
  and the drain-limit hold is checked only there. The bypass is decided for
  every source in the first command cycle, and a bypassed source takes no
  later read.
- A texture beat is loaded into the write register at the edge at which it is
  taken, and written at the next edge at the earliest. Load rows take the write
  register before beats, and ``tex_ready`` is low in a cycle in which a load
  row moves.
- The return register holds one load row, and the last grant of a load waits
  while it holds an older one.
- A texture fetch with an empty mask opens no fetch.
- The pick counts the cycles in which an ALU head won while another head was
  ready, and serves the other heads on the fourth such cycle.
- A write ID freed at an edge can be taken from the next edge on.

What the models leave out
-------------------------

Both models leave out resets, the register port and its window into the group
memory, malformed words and the status bits. A row holds one value, and lanes
and slices are not modelled. Each wavefront has one group memory location, and
addresses and the order between wavefronts are not modelled. Temporaries of
context w are used by wavefront w only, because the words of two wavefronts
have no program order between them.

The message model has no time. It leaves out the priorities of the pick, the
collision of reads with ALU rows, the bypass windows, the drain-limit hold and
the temporaries.

The pipeline model gives a group memory word at most one extra grant cycle for
bank conflicts and has no export or fetch with an empty mask. Its programs are
too short for a row to come near the ``DRAIN_LIMIT`` + 11 bound, even with the
hold removed. The bound is therefore checked only as far as these programs
reach.

For a bundle with two rows of one bank, the pipeline model keeps the rule it
was built with. Every command cycle is checked against the calendar at the
pick, and the bank read of a bypassed row is still made but not used.
