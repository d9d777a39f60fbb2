Cavy-RF verification
====================

The testbench ``cavy_tb`` drives ``cavy_rf`` only at its ports and checks it
against a reference model written from the specification. It plays every
neighbour of the block: the dispatcher, the 16 ALU lanes, the texture unit,
the export consumer, the register port master and the L2 neighbours. Every
run is self-checking and ends with ``BENCH PASS`` or with a ``BENCH FAIL``
line that names the check, the core cycle and, for data, the expected and
actual values.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/cavy_ref_model.sv``
     - package ``cavy_ref_model_pkg``: the reference model, clause word
       builders, the ALU lane function and a small random generator
   * - ``tb/cavy_stimulus.sv``
     - package ``cavy_stimulus_pkg``: directed words, the starting state and
       random traffic
   * - ``tb/cavy_checker.sv``
     - package ``cavy_checker_pkg``: scoreboard of the ALU edge, the export
       port and the texture beats
   * - ``tb/cavy_tb.sv``
     - the testbench top, its port agents and the runs
   * - ``tb/cavy_xcheck_tb.sv``
     - a small bench for the four-state check of the control outputs
   * - ``tb/kit_cell_models.sv``, ``tb/kit_ram_model.sv``
     - behavioural stand-ins for the kit's clock gate and SRAM macro, for our
       own runs only
   * - ``tb/cavy_tb.f``
     - the file list, RTL first

The kit's own SRAM model ORs each write into the old row, so it cannot stand
in where rows are rewritten. Our runs use ``tb/kit_ram_model.sv`` instead.

The reference model holds what the ports can observe: the register file of
each wavefront (8 waves x 32 vec4 x 16 lanes), the temporaries of both
contexts, the 8,192 dwords of group memory and the status bits. It executes
each clause word when the block accepts it, in its wavefront's order, and
returns what the ports must show later: the 12 operand slots of a bundle or
the beats of an export. Executing at acceptance is exact because words of one
wavefront take effect in acceptance order, and the tests keep wavefronts from
racing each other. Each wavefront has its own 1,024-dword region of group
memory, and a context's temporaries are written by one wavefront only
(wave 0 owns context 0 and wave 1 owns context 1).

Every register component, temporary component and dword carries a known
flag. SRAM contents and temporaries start unknown, and a core reset makes
unknown every location written since the last quiet point, because the
bench cannot see which of those writes landed. An unknown operand or beat is
not compared. The stimulus prefers known sources, so almost every slot is
checked.

A register component also keeps the values it may hold since the last quiet
point: its value then and every value written since. After a core reset it
must hold one of them, so an export of it is checked against that list
until it is written again. Every row write covers all 16 lanes, so the
component is either old or one written value. A component with an unknown
value among them, a temporary and a dword are not checked this way.

A few group memory cases allow one of two values that the model cannot
choose between, and check the exported row themselves. After a core reset
that cuts a store, each of its dwords must hold its old value or the stored
one. A load issued next to a window write of its dword must read the old
or the new value on every lane.

The scoreboard matches each bundle on ``alu_operand`` against the oldest
undelivered bundle of every wavefront and takes the one that matches, because
the order between wavefronts is free. Texture data names its wavefront,
register, component, lane and fetch (``0xA`` followed by those fields), so
bundles of different wavefronts rarely look alike. Export beats are matched
the same way, and the beats of one export word must follow each other.

The ALU lanes return ``alu_result`` exactly ``ALU_LATENCY`` cycles after the
cycle in which ``alu_op_valid`` is high. Result component k of a lane is
``((a + rotl(b, 5)) ^ rotl(c, 13)) + 0x9E3779B9 (k + 1)`` of slots 3k, 3k+1
and 3k+2, so the model can predict every value that lands. Outside valid
cycles the lanes, the dispatcher and the texture unit drive random data on
their buses. The lanes drop the results in flight at the edge at which a
core reset takes effect. Where a test asks for it, they drop them one edge
earlier, at the second edge that sees the pin low, as lanes whose own reset
acts first would. The slices must then leave the rows of those results
unwritten.

The other agents work as follows. The texture unit offers the beats of each
accepted fetch in acceptance order, one per mask bit from x to w, with random
gaps, an optional delay before the first beat and, where a test asks for it,
a wrong tag in place of a beat. A test can ask the dispatcher for idle
cycles before a word, and stop the texture unit after a given number of
beats. The export consumer drives ``exp_ready``
randomly or holds it low. The register master runs four-phase accesses on
``clk_reg`` and shares the register port's reset. The L2 driver puts random
data on ``l2_in`` every ``clk_fabric`` edge and checks ``l2_out`` two edges
later, all 576 bits, and zero while the fabric reset is in effect. With
``test_mode`` high the pin acts at once: ``l2_out`` is zero while it is low
and ``l2_in`` of two edges before once it has been high for three edges.

Checks made in every run:

- ``disp_ready``, ``tex_ready``, ``exp_valid``, ``alu_op_valid`` and
  ``reg_ack`` are never X after the first reset, and ``l2_out`` is never X
  after the first fabric reset.
- While a reset is in effect (from the third edge after its pin falls to
  the third edge after it rises) the domain's ready and valid outputs are
  low and ``l2_out`` is zero. With ``test_mode`` high the check starts one
  edge after the pin is first seen low and ends when it is seen high.
- A word offered in the first cycle after a core reset is accepted.
- ``alu_op_valid`` bits agree, and ``exp_valid`` and ``exp_data`` hold until
  the transfer.
- ``reg_ack`` rises only for a request, and ``reg_rdata`` is zero after a
  write.
- Status, ``bundle_count``, ``tex_beat_count`` and ``export_beat_count``
  match the bench's own counts at the end of the run.
- A watchdog fails a run that stalls for 3,000 core cycles with work
  outstanding, or that runs past 400 us of simulated time.

Runs
----

A run is selected with ``+test=NAME`` and ``+seed=N``. The core period comes
from ``+period_ns`` (0.7407 ns by default), ``clk_fabric`` runs at 1 ns and
``clk_reg`` at 10 ns, with odd phase offsets between them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Specification
   * - ``workload``
     - the operand rate, clause latency and load latency figures, results of
       both rate streams through exports, then 1,200 words of mixed traffic
       with register traffic beside it (the activity for power)
     - Throughput, Slice pipeline and latencies
   * - ``random1``, ``random2``
     - mixed traffic of six wavefronts with stalls on every port; random2
       adds wrong tags, malformed fields, long fetch delays and bundles of
       several rows per bank
     - Normal operation, Issue order and the scoreboard, Picking a word
   * - ``order``
     - order across queues within a wavefront, an ALU write followed by a
       fetch, an export or a store of the same component, the scoreboard
       compare at every dispatch gap, each wavefront alone at a bundle a
       cycle, an export that holds 16 younger words of its wavefront while
       the sequence numbers wrap, all 32 write IDs in flight
     - Issue order and the scoreboard, Bank reads, Export, Write merge,
       Result bypass, Throughput
   * - ``buffer``
     - result bypass windows with every slot taking every component from
       both bypass registers, rows from three sources on one bank, the beat
       wait bound, a beat and a load row held by the drain limit in a
       stream of bank reads, two writes of one component in program order
     - Result bypass, Write merge
   * - ``gm``
     - lane rules, bank conflicts, load after store, the window, load
       latency with and without conflicts, and of loads whose upper lanes
       share one row behind each possible leading lane, stores of several
       rounds and of several rows on one bank, stores and loads back to
       back, window accesses next to stores, core resets inside a store
     - Group memory, Requests that meet on one address or resource, Resets
   * - ``texture``
     - wrong tags, more fetches than ``FETCH_DEPTH``, a tag error landing
       a ``clk_reg`` cycle after a status write that clears it stays set
       (the write acts once), texture-heavy traffic
     - Texture returns, Errors
   * - ``regs``
     - register map, RW1C status (a zero written to a set bit keeps it),
       read-only and unused addresses, the window, malformed words
     - Register port, Errors, Clause words
   * - ``reset_core``
     - core resets in mid-traffic with transfers on the reset edge, traffic
       at once after the reset, a core reset in each phase of a register
       access, a request raised during a core reset, requests raised one
       and two ``clk_reg`` edges after a core reset (aborted, then served),
       writes to ``scratch`` seen 1.5 to 9.8 ns after a core reset of two
       core cycles falls (an aborted write must not be applied),
       a zero written to ``aborted`` keeps it, temporaries kept, resets of
       one core cycle, a stream of register writes cut while the ALU lanes
       drop their results an edge early, core resets with ``test_mode``
       high, and after every reset in traffic a read-back of each register
       component that it cut
     - Resets
   * - ``reset_fabric``
     - fabric resets of one to 21 cycles under L2 and core traffic, then
       fabric resets with ``test_mode`` high (synchronizer bypassed)
     - Resets, L2 pass-through, Clocks and modes
   * - ``reset_reg``
     - register port resets in mid-access, an access in the first cycle
       after each, the ``aborted`` bit kept across core resets, a window
       write cut by a port reset while it waits behind slow stores (it lands
       on its own dword, the next access reads its own), then port resets
       with ``test_mode`` high, in an access and with ``aborted`` set
     - Resets, Register port

The four-state bench ``cavy_xcheck_tb`` holds every input at a known value,
applies all three resets, sends a fetch, a bundle, an export and a register
read, runs 300 core cycles and fails on any X or Z on the control outputs.

Figures
-------

The workload run prints three figures, and fails when one misses its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - How it is measured
   * - ``operand_rate_pct``
     - at least 100
     - 100 x bundles delivered / core cycles from the first delivery to the
       last, inclusive, for two streams of 96 bundles from waves 0 and 1. The
       first reads one register per component and two temporaries and
       writes one component of a temporary that no bundle of the last 16
       cycles wrote. The second reads only temporaries and zero and writes
       all four components of a register. The lower rate is printed.
   * - ``clause_latency_cycles``
     - at most 7
     - a bundle dispatched into an idle block: edges from the accepting
       edge to the edge at which ``alu_op_valid`` is sampled high, minus one
   * - ``gm_load_latency_cycles``
     - at most 9
     - ``gm_load_latency`` read after a load whose 16 lanes fall on 16
       banks, with a bundle that reads the loaded register accepted right
       after it

The ``gm`` run also requires a load on 16 rows of one bank to read 23 or 24
cycles, and every run that measures the clause latency checks its limit.
The ``buffer`` run sends a texture beat for bank x into a long stream of
bank x reads, with a bundle of the fetch's wavefront that reads the beat's
register. It fails when that bundle reaches the ALU edge more than 47 cycles
(40 for the row, 7 for the bundle) after the beat was accepted, or when a
beat waits more than 40 cycles at the port. In a stream that reads a new
register of one bank in every cycle, a beat or a load row for that bank
must land within ``DRAIN_LIMIT`` + 11 cycles of entering the buffer: the
beat's reader reaches the ALU edge at most 28 cycles after the beat (2 to
the buffer, 19 there, 7 for the bundle), and ``gm_load_latency`` reads more
than the figure of an unloaded load just before and at most 28 (9 and 19).
The design gives 17 and 18.

Directed cases
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Task
   * - load, then an ALU read of the same register
     - ``order_load_then_alu_read``
   * - export blocked by ``exp_ready``, then a younger ALU write to its
       source
     - ``order_export_blocked_then_write``
   * - younger load overwriting a register that an older queued bundle reads
     - ``order_load_overwrites_queued_read``
   * - export E reads r5, fetch T writes r5, ``exp_ready`` low: no deadlock
     - ``order_export_then_fetch_same_register``
   * - texture beats offered before their fetch word issued
     - ``order_export_then_fetch_same_register`` (``tex_ready`` must stay
       low)
   * - throughput with register writes and temporary sources
     - ``test_workload``, second stream
   * - group memory load latency
     - ``measure_gm_load_latency``, ``gm_latency_with_conflicts``
   * - a wrong texture tag followed by correct beats
     - ``texture_wrong_tag_keeps_flowing``
   * - reset with a transfer on the reset edge
     - ``reset_core_mid_traffic``, ``test_reset_fabric``, ``test_reset_reg``
   * - core reset in each register handshake phase
     - ``reset_core_in_register_phase``
   * - r0.x to r11.x in one bundle, then a fetch writing r11 whose beat waits
     - ``order_twelve_rows_then_fetch``
   * - back-to-back loads, the first on 16 rows of one bank
     - ``gm_back_to_back_conflicts``
   * - ALU write, load and texture beats on one bank component close
       together, with reads of the bank
     - ``buffer_bank_row_mix``
   * - core reset during a register write, and a request raised during a
       core reset
     - ``reset_core_in_register_phase``, ``reset_core_request_during_reset``
   * - a write to ``scratch`` seen by the register side 1.5 to 9.8 ns after
       the pin of a core reset of two core cycles falls, in 24 steps of
       0.36 ns, before the register side can have seen the abort flag. A
       write that ends with ``aborted`` set must leave ``scratch`` at zero,
       one that completes must have been applied
     - ``reset_core_write_before_abort_seen``
   * - reset of logic and ports on one edge
     - reset checks of every run, ``reset_core`` with one-cycle resets
   * - texture beats waiting behind a long stream of reads of their bank
     - ``buffer_beat_wait_bound``
   * - a bundle with no sources writing r0.x, then a fetch of r0.x whose
       beat is offered at once and an export of r0.x, with 0 to 4 idle
       dispatch cycles before the fetch: the export carries the beat
     - ``order_alu_write_then_fetch``
   * - a bundle writing r0.x, then an export of r0.x, or a store of r0.x
       followed by a load and window reads, with 0 to 2 idle dispatch
       cycles between
     - ``order_alu_write_then_export``
   * - a bundle writing r1.y, then a reader of r1.y after 0 to 10 idle
       dispatch cycles
     - ``scoreboard_same_edge_sweep``
   * - 40 bundles of one wavefront alone, for each wavefront, at one a
       cycle; an export blocked by ``exp_ready`` with 16 younger words of
       its wavefront in all five queues, the last one writing the export's
       source, at twelve places of the sequence numbers
     - ``order_sequence_wrap``
   * - eight fetches with their beats held, so that every write ID is
       taken, then a word of another wavefront and a reader of one fetched
       component; for each ID and each component it can serve (the first
       fetch's mask shifts the components), with the fetching wavefront
       and its registers changing from one round to the next
     - ``scoreboard_all_write_ids``
   * - a load row, a texture beat or both for one bank in a stream of
       bundles that each read a new register of that bank, twice each so
       that both buffer rows wait, for each bank
     - ``buffer_drain_hold``
   * - a writer of all four components, then a reader after 0 to 9 other
       bundles, with the reader's components turned by 0 to 3 so that every
       slot reads every component from the result and delayed result
       registers, for registers and for temporaries
     - ``buffer_bypass_windows``
   * - for each lane n from 0 to 14, a store and then a load whose lanes n
       to 15 fall on one row of bank 0 (both halves) and whose lower lanes
       each have a bank of their own. The load must take no longer than an
       unloaded one
     - ``gm_shared_row_leaders``
   * - 120 random words of six wavefronts cut by a core reset of one to
       nine cycles, then an export of every register component written since
       the last quiet point, which must hold its old value or one written
       since
     - ``reset_core_mid_traffic``, ``read_back_cut_registers``
   * - a stream of bundles from two wavefronts, each writing all four
       components of a register, cut by a core reset a few edges after its
       last word, with ALU lanes that drop their results an edge early. The
       rows of the dropped results must stay unwritten
     - ``reset_core_cuts_result_rows``
   * - core resets of one to seven cycles with ``test_mode`` high: ports low
       from the edge after the pin is seen low, ``scratch`` cleared, no abort
       without an access, then a reset in ``func`` and a fetch, a bundle and
       an export
     - ``reset_core_test_mode``
   * - a register port reset with ``test_mode`` high clears ``aborted``,
       keeps ``scratch``, and cuts an access at three points. The next access
       is raised in the cycle after the pin rises
     - ``reset_reg_test_mode``
   * - a store whose lanes 0 and 1 fall on two rows of bank 0, the second
       row above or below the first and on either half, with the other lanes
       on banks of their own, then loads of both dwords and of their rows
     - ``gm_store_two_rounds``
   * - stores with two, four and 16 rows on one bank, the lanes of each row
       interleaved with the others and on both halves, then loads of every
       row they touched
     - ``gm_store_rows_one_bank``
   * - a store followed at once by a load of the same dwords, of the other
       halves of its rows, or of other rows of the same banks, for stores of
       one round, of two rows on bank 0 and of 16 rows on one bank
     - ``gm_store_then_load``
   * - stores back to back on overlapping dwords and on the other halves of
       the same words, two stores of two rounds with their lanes swapped,
       and a store followed at once by a load of one dword on all 16 lanes
     - ``gm_back_to_back_stores``
   * - two or more lanes of one store on one dword, in a store of one round,
       in the first and in the second of four rounds on one bank, and all 16
       lanes on one dword. The highest lane's data must be written
     - ``gm_store_lanes_one_dword``
   * - six sets of 24 stores and loads back to back whose lanes fall on 12
       dwords of two banks, so that lanes share dwords and rows
     - ``gm_store_dense_random``
   * - a window read of the dword that the store just before it wrote in
       its last round, raised 0 to 40 cycles after the store is accepted,
       behind a store of 16 rows on one bank or of one round
     - ``gm_window_after_store``
   * - a window write, then a load of its dword on all lanes, accepted from
       6 cycles before the request to 14 after it, and accepted while the
       write waits behind three long stores, where it must read the new
       value
     - ``gm_window_write_then_load``
   * - a core reset whose pin falls 0 to 40 cycles after a store of 16 rows
       on one bank is accepted, or 0 to 12 cycles after a store of one
       round. Each dword of the store holds its old or its stored value,
       and the other halves of its rows keep theirs
     - ``gm_reset_in_store``

Coverage
--------

Line and branch coverage is measured by the sign-off command's ``coverage``
check, which needs only the sources. It builds the RTL and the bench with
Verilator's line and branch coverage, runs the eleven runs and merges them.
Both arms of every ``if`` and ``?:`` and every case item count as branches,
and the instances of a module count as one. The slice is measured where it
stands under the top, in the same runs. The bar is 90% of lines and of
branches at each level. What was not reached is listed in
``coverage/uncovered.txt`` in the output folder::

    signoff run signoff/cavy_rf.toml --only coverage --out build/coverage_runs/cavy_rf
    signoff run signoff/cavy_slice.toml --only coverage --out build/coverage_runs/cavy_slice

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - top, first measurement
     - 1,071 of 1,071 (100%)
     - 431 of 432 (99.8%)
     - ``--only coverage`` on 1642757
   * - top, bench of 4905549 (with the exclusion)
     - 1,093 of 1,093 (100%)
     - 442 of 442 (100%)
     - ``--only coverage,mutants`` on 4905549
   * - top, bench as now
     - 1,093 of 1,093 (100%)
     - 442 of 442 (100%)
     - ``--only lock,design,bench,mutants,coverage`` on 4905549 with the
       bench changes
   * - top, with the split store data and its nine cases
     - 1,136 of 1,136 (100%)
     - 443 of 443 (100%)
     - ``make signoff-function`` (lock, design, bench, mutants, coverage)
       on 984f5fd
   * - slice, bench of 4905549
     - 99 of 102 (97.1%)
     - 18 of 19 (94.7%)
     - ``--only coverage,mutants`` on 4905549
   * - slice, bench and exclusion as now
     - 96 of 96 (100%)
     - 17 of 17 (100%)
     - ``--only lock,design,bench,mutants,coverage`` on 4905549 with the
       bench changes

The bench was above the bar when first measured, and the points it missed
cannot be reached from any input. They are excluded in the levels'
sign-off configurations:

.. list-table::
   :header-rows: 1

   * - Level
     - Point
     - Reason
   * - top
     - zero arm of ``read_pointer < RING`` in ``cavy_seq_queue``
       (``ring_read_wait``)
     - the ring has ``QUEUE_DEPTH`` - 1 (3) entries and both pointers wrap
       from 2 to 0, so the pointer never holds 3
   * - slice
     - reset arm of ``cavy_sync2``
     - the slice has no synchronizer. The bench reaches the module only in
       the top's register port, where every instance ties its reset to 0 so
       that it runs through a reset. The top's own measurement drops the arm
       as constant.

The slice counts so few lines and branches because most of it is data path
in continuous assignments and AND-OR selects, which these measures do not
see. Note also that ``designs/cavy_slice.json`` lists the two synchronizer
modules although the slice instantiates neither.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and needs 26 and 14 of them caught.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules
     - Control logic
   * - top
     - of 4905549
     - 26 of 30
     - 18 of 20
   * - top
     - before the return chains (24bcf55)
     - 29 of 30
     - 18 of 20
   * - top
     - with the return chains and the selects per pair
     - 28 of 30
     - 18 of 20
   * - top
     - with the split store data and its nine cases (984f5fd)
     - 28 of 30
     - 18 of 20
   * - slice
     - of 4905549
     - 29 of 30
     - 19 of 20
   * - slice
     - now
     - 30 of 30
     - 20 of 20

The runs are those of the coverage table. Five survivors of the bench of
4905549 led to new cases. Two of them, one at each level, were slots that
take one component from the delayed result register, so
``buffer_bypass_windows`` now turns the reader's components. One was a lane
that shares a group memory row with a leading lane other than lane 0
(``gm_shared_row_leaders``). One was the core reset select for
``test_mode``, which no run had used (``reset_core_test_mode``). The last
wrote a result row while the result register held no valid result, which
``reset_core_cuts_result_rows`` and the read-back of cut registers now
catch.

The survivors that remain are judged unobservable at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``requesting`` stuck at 1 in ``requesting && window_grant``
       (``cavy_gm_window``)
     - the grant is registered from a request seen by the sequencer, and
       the request falls only on the start it causes; both sides share the
       core reset, so the grant is never high without the request
   * - bit 3 of ``entry_age + 1`` stuck at 1 (``cavy_seq_write_merge``)
     - the age runs 0, 9 .. 15, 8 instead of 0 .. 8: eight steps either
       way, and the age is only compared with ``DRAIN_LIMIT``
   * - reset value of ``load_stage_a`` inverted (``cavy_slice_lane``)
     - the operand register then loads while ``alu_op_valid`` is low, and
       every delivered bundle loads every slot again before it is shown
   * - bit 2 of the address of bank 1 inverted at its SRAM pin
       (``cavy_sram_256x64``)
     - every read and write of that bank goes through the same pin, so the
       mutant only renames rows, and SRAM contents are not defined after
       power-up; no run at the ports can tell the two apart

Weaknesses
----------

- Full line and branch coverage does not mean the behaviour is checked.
  The bench of 4905549 reached every reachable point, and five mutants
  still passed every run.
- An arm counts as covered when it is taken, whether or not anything
  observes it. The ``test_mode`` arm of the core reset select was taken in
  the fabric run, where ``test_mode`` is high with the core pin high, so it
  counted as covered although no core reset had been made in test mode.
- The instances of a module count as one. Each of the 192 operand slots
  shares the lines of one module, so a source that one slot never takes
  does not show.
- Verilator's expression coverage was tried as a probe. On this RTL, whose
  selects are loops over lanes, slots and components, it reported points
  that contradict passing checks (the temporary write enable never true,
  although temporaries are written and read back), so it was not used to
  find gaps.
- The slice is tested only in place. Commands that the top never forms are
  not reached, and the slice's own port rules are checked only as far as
  the top exercises them.
- At a core reset, temporaries and dwords written by words in flight
  become unknown and are not checked again until rewritten. Only register
  components get the check against their possible values.
- ``test_mode`` resets are made only on a quiet block, because traffic with
  ``test_mode`` high belongs to neither mode. The top's own reset then
  idles the command word, so a slice left out of such a reset would not
  show. The ALU lanes never return a result late after a core reset.
- The 32-bit counters never wrap within a run.
- Since resets act one edge later (three-flop synchronizers),
  ``gm_reset_in_store`` starts its sweep of reset points one edge later
  too, so its earliest point, a reset that cuts a store before any of its
  rows is written, is made four times in each store layout instead of five.
  All three outcomes (no row, some rows, every row written) still occur.
- The bench against the two-flop RTL fails in the core domain first, so it
  does not show on its own that the register port's monitor would reject
  the old timing.
- ``reset_core_write_before_abort_seen`` covers writes to ``scratch``
  only. Reads and window writes in the same window are not tested. Of its
  24 steps about 20 land in the window, since the register side sees the
  first two before the reset takes effect and the next two while the core
  is still in reset. A write that completes is only required to have been
  applied, not to end as aborted. The window is derived from the bench's
  model of when the reset takes effect, as the bench cannot see the abort
  flag, and its reset times miss the core edges only at the default period.
- The register side meets a window request at a ``clk_reg`` edge, so the
  bench cannot tell in which core cycle the core takes it. A load next to a
  window write is held to one value only when it issues before the request
  is raised, or when it waits with the write behind long stores.

Known failures
--------------

All eleven runs pass on the current RTL. The case ``reset_core_mid_traffic``
with a core reset of one cycle failed at first: a bundle already in the
slices' pipeline reached the ALU edge at edge m + 1. The top now holds its
ALU-edge gate three edges past the reset, and the case passes.
