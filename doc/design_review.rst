Cavy-RF design review
=====================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each row below is a fault they
showed with a concrete case, the fix that is now in the specification, and the
test or run that covers it. Testbench cases are named as in the verification
plan (Cavy-RF verification, "Directed cases"). A second reading of the plan
later raised the cases R1 to R6 (second table).

.. list-table:: First review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load of r5.x is accepted, then an ALU word reading r5.x; the ALU word
       issues first by priority and reads the old value. Likewise an export
       held by ``exp_ready`` is overtaken by a younger write to its source.
     - high
     - Per-wavefront sequence numbers; a head is eligible only as its
       wavefront's oldest unissued word.
     - ``order_load_then_alu_read``,
       ``order_export_blocked_then_write``,
       ``order_load_overwrites_queued_read``; message model
   * - 2
     - Export E reads r5, fetch T writes r5; T issues first, E waits on T, T's
       beats wait for E: deadlock.
     - high
     - Per-wavefront order; pending writes marked at acceptance in program
       order.
     - ``order_export_then_fetch_same_register``; message model
   * - 3
     - Beats of a fetch accepted before its word issued are written, then the
       word sets a pending bit nothing clears.
     - high
     - Fetches open at issue; ``tex_ready`` only for the oldest open fetch.
     - ``order_export_then_fetch_same_register`` (``tex_ready`` held low);
       pipeline model
   * - 4
     - Write-buffer rows reserved at issue cap writing bundles at two per nine
       cycles.
     - high
     - Per-bank calendar; ALU rows go straight into their banks in cycles kept
       free of reads; the buffer holds only texture and load rows.
     - ``test_workload``, second stream (``operand_rate_pct``)
   * - 5
     - A group memory load took 9 or 10 cycles.
     - high
     - The return crossbar loads the slice's write register directly;
       arbitration and selection in separate stages. A later placement
       needed the spare cycle for the grant decodes, so a load takes 9.
     - ``measure_gm_load_latency``, ``gm_latency_with_conflicts``
   * - 6
     - The request crossbar stage (lane 0 to bank 15, about 465 um) needed
       804 ps against 740.
     - high
     - Grants registered beside each bank; row and data selected in the next
       cycle.
     - placed timing of the top at the slow corner (runs table)
   * - 7
     - A one-cycle pick that reads a 1,024-entry table took about 887 ps.
     - high
     - The scoreboard is compared once at acceptance; waits kept per queue
       entry and cleared by the landing write's identity.
     - ``clause_latency_cycles`` figure; placed timing of the top
   * - 8
     - The top was sized at half its content.
     - high
     - Top planned at 40,000 to 50,000 cells; outline from the first
       synthesis count.
     - first synthesis count and outline in the implementation notes
   * - 9
     - One bad texture tag stopped the texture path for good.
     - medium
     - Each beat belongs to the oldest open fetch; a mismatch writes nothing,
       clears its pending write and sets a sticky error.
     - ``texture_wrong_tag_keeps_flowing``
   * - 10
     - Ports accepted a transfer on the edge that reset the logic behind
       them.
     - medium
     - Reset assertion and release are synchronized; the same registered
       reset clears the logic and gates the handshakes.
     - ``reset_core_mid_traffic``, ``test_reset_fabric``,
       ``test_reset_reg``
   * - 11
     - A core reset during a register access gave old, zero or mixed data, or
       applied a write twice.
     - medium
     - Abort flag held until the register side acknowledges it; open access
       completes with zero data and ``aborted``; requests during reset wait.
     - ``reset_core_in_register_phase``,
       ``reset_core_request_during_reset``
   * - 12
     - The drop along the slice's M5 straps fell in neither IR share.
     - medium
     - The slice's IR analysis is fed only at the top's via-stack points.
     - slice sign-off ``ir`` with those sources (not yet run)

.. list-table:: Second reading
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bundle reading r0.x to r11.x needs bank x twelve times; a younger
       texture fetch writing r11 issued after the bundle's first command and
       its beat overwrote r11.x before the twelfth read.
     - high
     - A bundle holds the issue stage until its last bank read is ordered.
     - ``order_twelve_rows_then_fetch``; pipeline model
   * - R2
     - Group memory bank conflicts moved a load's write to a cycle the
       calendar did not expect, and a third load overwrote a waiting request
       register.
     - high
     - Two credits for the two request registers; a load's row is admitted
       to the write register only when its bank's buffer has room, and waits
       in the return register until then.
     - ``gm_back_to_back_conflicts``
   * - R3
     - Texture beats filled a write buffer that an ALU row and a load row for
       the same bank and cycle then needed.
     - high
     - ALU rows never enter the buffer; texture and load rows are admitted
       only with room counted over rows in flight.
     - ``buffer_bank_row_mix``; pipeline model
   * - R4
     - A short core reset cleared the acknowledge before the register side saw
       it, and the write was applied again.
     - medium
     - Abort flag held until acknowledged; after reset the core needs to see
       the request low first.
     - ``reset_core_in_register_phase``
   * - R5
     - Asynchronous reset assertion reached synchronously reset logic and the
       port gating without a timing check.
     - medium
     - Assertion is synchronized too; logic reset and port gating come from
       one register.
     - one-cycle resets in ``reset_core_mid_traffic``; sign-off
       ``crossings`` and ``constrained`` (not yet run)
   * - R6
     - A stream of reads of one bank kept a buffered texture row from ever
       draining.
     - medium
     - A row waiting ``DRAIN_LIMIT`` cycles holds its bank.
     - ``buffer_beat_wait_bound``; pipeline model

The layout of the top raised two more faults of the plan, L1 and L2. Their
fixes change the architecture. The fix of L1 is a proposal only, which has
not had the review that such a change needs. The fix of L2 was reviewed
(below) and the specification now holds it, with the split that the budget
reading proposed and the fixes R7 to R11. Part of L1 needed no change of
the architecture: the return crossbar is now built as chains through the
SRAM pairs, with the same cycles, and crosses the strip about 525 times
instead of 1,463 (runs top-chain-1 to top-chain-5). The request words and the strip's own density
still overflow it.

.. list-table:: Faults found by layout, fixes proposed
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - L1
     - A cut through a group memory SRAM leaves 1,673 horizontal tracks on
       M2, M4 and M6, and 1,255 after the share kept for detailed routing.
       The request and return crossbars alone put about 1,264 wires across
       it, the whole strip about 1,640, and the flow lays 2,832. Global
       route overflows by 765,303 tracks (runs top-fp-3, top-size-1).
     - high
     - The crossbars' long edges become nets of their own (one request bus
       and a west and an east return word per lane) that run on M6 over the
       slices, with repeaters only in the three channels, one hop a slice,
       as for the L2 bus. No cycle changes if each hop of about 145 um meets
       the cycle; if it does not, the load latency limit is at stake.
     - top global route without overflow, the net-span report, slack of the
       return and store data groups, bench load latency and operand rate
   * - L2
     - Every round sends each lane's store data across the strip although a
       bank needs it only in its merge cycle: 544 of the 752 request wires at
       a cut are store data and keep bits.
     - medium
     - Lanes send the low half of the store data with the address and the
       high half in the next cycle; the bank reads the word in the second
       cycle and writes it in the third. A store still holds its bank for
       two cycles and completes one cycle later; loads keep 9 cycles. 256
       fewer wires at every cut.
     - ``gm_back_to_back_conflicts``, a store then a load of one dword in
       consecutive words, two lanes of one store on one dword, the net-span
       count of the request crossbar

Review of the proposal L2
~~~~~~~~~~~~~~~~~~~~~~~~~

Proposal L2 was reviewed in two independent readings, given only the
requirements, the plan and the specification's group memory section: one
on ordering, hazards and resets, one on budgets, wires and throughput. Both
found it worth taking only with the fixes below, and both found that alone
it does not close the strip: at a mean cut the request and return words
would take 1,393 wires against the 1,255 tracks of a cut through an SRAM
(1,649 today).

.. list-table:: Findings of the review of L2
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - Failing case
     - Severity
     - Fix
   * - R7
     - The halves timed from the word rather than each lane's round: a
       store with lanes 0 and 1 on two rows of bank 0 is served in two
       rounds, and in the second round lane 1's wires already carry its
       high half, so bank 0 writes the high half twice.
     - high
     - The second request register keeps all 32 bits for the word's life,
       and each lane drives its high half in the cycle after its own round.
   * - R8
     - A store with two rows on one bank: the second row's low half loads
       the bank's store data register while the first row's word is still
       to be merged, so the first row is written with the second lane's low
       half.
     - high
     - A bank that takes a store row sits out the next round, so store
       rows on one bank come every second cycle (a 16-row store on one bank
       takes 31 cycles to its last round; the interface document gives it).
   * - R9
     - Once a load moves into the second request register, a store's high
       half and its write no longer find their row and lanes there.
     - high
     - Each bank registers its row, the kept lane of each half and a store
       flag with the low halves, and uses them for the high half and the
       write (about 320 flops).
   * - R10
     - Split on the hop from the lane request register to the second
       request register, the broadcast to the banks keeps 45 bits a lane and
       nothing is saved; a later load's row can also arrive while the high
       half is due.
     - medium
     - The split is on the broadcast from the second request register to
       the banks, and the specification names that hop.
   * - R11
     - A window access waits only for credits, which a store returns at its
       last round, so a window read can meet the store's write, which now
       comes one cycle later.
     - medium
     - A window request follows the same move rule as a word; a test reads
       through the window the dword that the word before it stored.

Directed testbench cases of the ``gm`` run cover the findings: R7 by
``gm_store_two_rounds``, R8 by ``gm_store_rows_one_bank``, R9 by
``gm_store_then_load``, R10 by ``gm_back_to_back_stores`` with
``gm_store_then_load``, and R11 by ``gm_window_after_store`` and
``gm_window_write_then_load``. ``gm_store_lanes_one_dword``,
``gm_store_dense_random`` and ``gm_reset_in_store`` cover the cases that the
review found sound. Of these, ``gm_window_write_then_load`` has not yet been
seen to fail on a faulty design.

The budget reading proposed a better split within the same two cycles: the
13 address bits and data bits 9:0 in the first cycle, bits 31:10 in the
second on the address wires, which are free then. That saves 352 wires at a
cut (1,297 in all, 103% of the tracks), and three cycles of 15 wires a lane
would save 480 (93%) at the cost of one store every four cycles. Its timing
estimates at SS put the decode cycle at about 650 ps, the high half at
430 ps and the merge at 380 ps against 740. Found sound with the fixes: a
store then a load of the same dword, two lanes of one store on one dword,
back-to-back stores, the credits, a core reset between the halves, and the
load latency of 9 cycles.

Where the strip's wires can go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The physical half of L1 has now been tried and does not help (run
top-hops-1). Every net of the strip whose loads lie above more than one
slice was split at the channels, with a repeater in each channel at a
height of its own over the slices and, in a second trial, one tap buffer
for each slice's share of the loads. The strip's horizontal overflow fell
by at most a tenth, while the climbs between the strip and the slices
overfilled M7 along the strip's foot and in the channels, since M7 is the
only vertical layer the top has over the slices. Most of the strip's
overflow lies over the SRAM rows, where only M6 runs east to west (134% of
its tracks), and in the band of rows below the SRAMs (M2, M4 and M6 at 114
to 125%).

The strip cannot be made taller either. With the slices' area fixed by
their own utilization, the die width W follows from the top's area at 57%
and the 2:1 outline alone, W\ :sup:`2`/2 = 4 x 30,830 + 38,355 um\
:sup:`2`, so W is about 569 um whatever the slices' shape. Channels of 8 to
12 um then leave slices 133 to 136 um wide and 226 to 232 um tall, and the
strip 53 to 58 um. The wires the crossbars need must therefore shrink: at
full rate a crossbar of 16 lanes needs 8 x 45 request bits each way across
the middle of the strip, 720 in all, and 512 return bits, which is what the
strip carries today. Only fewer bits per lane per cycle lower that figure.
The split store data reviewed above takes 352 of them away, since loads
carry no data. The return has no such room: sending each lane's dword in
two halves would take the load to 10 cycles, because the load path has
already spent its spare cycle on the register of lane comparisons. The
split is built in the RTL (Cavy-RF specification, "Group memory"). With
it the overflow fell to 0.36 to 0.40 million tracks, not to zero
(top-split-1 to top-split-4).

A further halving was measured before it was written up as a proposal
(run top-narrow-1): scratch netlists that kept 16 bits of each return
chain, and 12 of the 23 wires of each lane's broadcast, gave from 0.29 to
1.40 million tracks of overflow, with no steady gain. Between such runs the
placer and the repairs lay the strip out differently enough to move its
horizontal use by a quarter. A narrower crossbar, which would cost group
memory bandwidth or load latency, is therefore not proposed until the
floorplan holds the strip's logic in place and two netlists can be
compared.

Run top-local-1 holds more of the strip in place: each pair's and each
bank's decode stands in a module of its own, the lanes' broadcasts run as
chains through the pairs, and gates stay beside the lane columns and in the
channels. Two netlists can now be compared: the kept decode modules lowered
the overflow by a third in both pairs of runs that differ by them. The
overflow is still 256,090 tracks, worst over the SRAM rows and at the foot
of each pin channel, so the strip still needs fewer wires across it or more
tracks than it has, and a narrower crossbar is the change left to measure
on this floorplan.
