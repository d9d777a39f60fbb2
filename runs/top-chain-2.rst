top-chain-2 and top-chain-3: decoded selects per pair, request words as chains
===============================================================================

Two runs of ``make top-grt`` in ``build/cavy_rf`` on commit 24bcf55 with
scratch changes. Both had the RTL change of the next commit: each SRAM pair
registers the decoded selects of its four dwords for every lane, from the
lanes' request words, which reach every pair anyway. In top-chain-1 the
worst paths ran from a lane's select register beside its lanes out to the
far pair and back along the chain.

Both also tried a script after global placement (kept with the run's
reports, not committed) that rebuilt each request bit's net as two chains of
buffers, one running east and one west from the register, with one buffer
in each SRAM pair's channel, so that each bit crosses a cut once rather
than about twice. In top-chain-2 the repairs after placement took the
chains apart and built trees again. In top-chain-3 the chains' nets were
kept from the repairs::

  [INFO FLW-0993] request_bus: 786 request nets chained through the pin
  channels with 5711 buffers

The chains did not bring the request words near one wire per bit. At the
middle of the strip 898 of the 1,411 request nets that cross are chain
segments, and the rest are the registers' own nets, which also feed the
grants, the window and the select registers. The register's inverter was
drawn up to 200 um toward the chains, and a lane 15 store bit took 555 ps
to reach its first chain buffer. Overflow and timing at global route got a
little worse, so the chains were dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-chain-1
     - top-chain-2 (selects per pair, chains rebuilt)
     - top-chain-3 (selects per pair, chains kept)
   * - Placed WNS (ps)
     - -557.2
     - -421.2
     - -422.8
   * - Placed TNS (ps)
     - -508,984
     - -328,771
     - -339,742
   * - WNS after the tree (ps)
     - -765.9
     - -533.9
     - -1,038.4
   * - WNS at global route (ps)
     - -1,523.9
     - -1,070.1
     - -1,263.1
   * - Request words, wires across a mean cut
     - 1,528
     - 1,328
     - 1,332
   * - Global route overflow (tracks)
     - 1,094,442
     - 1,130,937
     - 1,143,100

The horizontal demand of the strip is 110 to 180% of its M2, M4 and M6
tracks in every 10 um band, worst at x = 120 to 240 um next to the
sequencer and in the 20 um under the north edge. The crossbars are now near
the specification's wire counts (return 525 against 512), and what is left
is the strip's own density, which these scripts do not touch.
