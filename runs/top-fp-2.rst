top-fp-2: lane columns up to the SRAMs, and bank regions along the pins (not kept)
===================================================================================

top-fp-1 left two questions about room in the strip: the lane columns were
82 to 85% full, and the bank regions over the whole pin channels were 8%
full while keeping every other cell out. We tried both changes with the RTL
of top-rtl-1 (``build/cavy_rf_runs/rtl-2``, scratch tree):

- each bank region cut to a strip of 2.16 um along its SRAM's pin edge, so
  that the middle of the pin channel is free;
- each lane column taken up to the SRAMs' foot less the halo, 10.8 um
  instead of 7.56 um.

The first placement stopped in detailed placement::

    [INFO DPL-9533] By their widths alone, 191 um^2 of cells find no place in the free pieces of rows.
    [ERROR DPL-0036] Detailed placement failed.

The cells left over were the banks' lane registers (``g_lanes``): a strip
2.16 um wide holds one scan flop of 1.35 um a row, and the taps take part of
the rest. So the bank regions went back to the whole pin channel, which
also keeps the crossbar gates out of the channel, so that only the SRAM
pins' own nets leave it.

With the taller lane columns alone the run went to global route::

    lane_column0    3963 cells   832.4 um2 in  1455.7 um2 =   57%
    total_overflow 1705482

The columns filled the band, and the crossbar gates that had stood above
them went into the gaps between the SRAM pairs and the sequencer's room.
The return crossbar then crossed a cut with 1,314 wires (939 in top-rtl-1),
the placed slack fell to -1,188 ps, and the overflow doubled. The columns
stay at 7.56 um, so that the upper 3.2 um of the band is left to the
crossbar gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-rtl-1 (columns 7.56 um)
     - columns to the SRAMs
   * - Lane column use
     - 82 to 85% (top-fp-1)
     - 56 to 57%
   * - WNS, TNS placed (ps, ns)
     - -400.2, -343.8
     - -1,188.3, -2,393
   * - Return and request crossbar wires across a cut
     - 939 and 677
     - 1,314 and 785
   * - Guides of all nets (m)
     - 5.16
     - 5.90
   * - Overflow (tracks)
     - 862,030
     - 1,705,482

Not run: the bank strips with a wider strip; the gaps between the SRAM
pairs were not given to any group.
