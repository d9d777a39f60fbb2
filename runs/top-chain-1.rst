top-chain-1: the return crossbar as chains through the SRAM pairs
==================================================================

Run ``make top-grt`` in ``build/cavy_rf`` on commit af4617d, with the
regions of ``flow/top/regions.tcl`` and the 16.2 um pin channels of
``flow/top/plan.tcl`` that the next commit holds. In top-xbar-1 the return
crossbar's upper OR levels took words from several pairs and stood between
the pairs and the lanes, so every pair's word crossed the strip on its own.
The return crossbar is now two chains a lane through the eight SRAM pairs,
one link per pair (``cavy_gm_return_pair``), which synthesis keeps as a
module of its own. The floorplan puts into each pair's pin channel:

- the pair's links of the chains;
- each bank's store data registers (``g_merge``) with the gates that feed
  them alone, six levels back, and the six levels behind every SRAM input;
- then, three levels up, every gate whose loads all stand in that channel
  (the bank decodes of the grants and the dword decodes of the return
  selects).

The channel between the two SRAMs of a pair had to grow from 6.0 to 16.2 um:
at 11.88 um global placement stopped with ``GPL-0301 Utilization 133.124 %
exceeds 100% in region bank_pair2``, since each channel holds about 410 um2
of cells. The links are 11,392 cells, more than the return trees they
replace (71,217 synthesized cells against 66,956), and the outline grew to
572.40 x 286.20 um with 9.504 um channels.

The return crossbar now crosses a mean cut 563 times, near the 512 of one
word per lane, and the overflow fell by 40%. The request crossbar got worse:
each lane's request bits reach all eight channels through buffer trees that
branch along the strip, so a cut is crossed about twice per bit::

  group                                  nets   cuts (top-reach-1)
  gm_second_request -> gm_store_data    15974   1528 (1245)
  gm_sram -> gm_return_data             14201    563 (1463)
  gm_first_request -> gm_grant           3460    216
  gm_return_control -> gm_return_data    2355    179

  layer    capacity      usage    use%  overflow
  M2        7448676    7496186  100.6%    279269
  M4        5986852    6097360  101.8%    299793
  M6        4489888    2892963   64.4%    404015
  total_overflow 1094442

.. list-table::
   :header-rows: 1

   * - Figure
     - top-reach-1
     - top-chain-1
   * - Placed WNS (ps)
     - -578.7
     - -557.2
   * - Placed TNS (ps)
     - -706,816
     - -508,984
   * - Buffers after placement
     - 26,476
     - 21,751
   * - WNS after the tree (ps)
     - -742.5
     - -765.9
   * - WNS at global route (ps)
     - -1,158.8
     - -1,523.9
   * - Global route overflow (tracks)
     - 1,820,923
     - 1,094,442

The worst paths now run from a lane's return select register
(``u_return.read_select``) through the dword decode to the far end of a
chain and back along the chain to the lane, twice the strip's length for a
lane at either end. The select reaches every pair anyway as part of the
request word, so a copy of the decoded selects in each pair's channel would
leave only the chain on that path.

Not run: detailed routing; the equivalence check ran on this database and
passed (``make equiv-top``).
