top-chain-4: decoded selects in each SRAM pair
================================================

Run ``make top-grt`` in ``build/cavy_rf`` on the RTL of the commit that
follows 24bcf55 (each SRAM pair keeps the lanes' decoded selects of its own
four dwords in registers) and the flow of top-chain-1. This is top-chain-2
without the request chains, which top-chain-3 showed to gain nothing.

In top-chain-1 the worst paths ran from a lane's select register, beside
the lane, through the dword decode to the far end of a return chain and
back along the chain, twice the strip's length for a lane at either end.
Each pair now registers the decodes itself, from the request words that
reach every pair anyway, so that path is only the chain. The worst placed
paths are now the sequencer's queue heads and the store data of far banks::

  -466.0  u_sequencer.u_gm_queue.head_data[22]    u_sequencer.u_gm_queue.head_ready
  -455.7  u_sequencer.u_accept.field_address[64]  u_sequencer.u_tex_queue.head_ready
  -454.9  u_group_memory.second_data[504]         u_group_memory.u_banks.g_merge[1].data[24]

The return decodes no longer run along the strip, and the overflow fell by
another fifth::

  layer    capacity      usage    use%  overflow
  M2        7448676    7430989   99.8%    223214
  M4        5986852    6021757  100.6%    228181
  M6        4489888    2811335   62.6%    334825
  total_overflow 881199

.. list-table::
   :header-rows: 1

   * - Figure
     - top-reach-1
     - top-chain-1
     - top-chain-4
   * - Placed WNS (ps)
     - -578.7
     - -557.2
     - -466.0
   * - Placed TNS (ps)
     - -706,816
     - -508,984
     - -454,703
   * - WNS after the tree (ps)
     - -742.5
     - -765.9
     - -548.7
   * - WNS at global route (ps)
     - -1,158.8
     - -1,523.9
     - -1,110.9
   * - Return crossbar, wires across a mean cut
     - 1,463
     - 563
     - 524
   * - Request words, wires across a mean cut
     - 1,245
     - 1,528
     - 1,125
   * - Global route overflow (tracks)
     - 1,820,923
     - 1,094,442
     - 881,199
   * - Buffers after placement
     - 26,476
     - 21,751
     - 19,554

The bench, coverage and four-state check pass on this RTL with unchanged
figures, and the mutants catch 28 of 30 and 18 of 20 (survivors in
``doc/verification.rst``). Not run: detailed routing, since the global
route still overflows; the equivalence of this database, which CI runs.
