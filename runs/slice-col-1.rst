slice-col-1: each lane in a column of its own
=============================================

The idea from slice-grt-3: give each lane a column from its ALU-edge pins
to the north band, so that no lane's wires cross another lane. Run ``make
-f flow/slice.mk slice-place`` on commit 1642757 with these changes
(database ``build/cavy_slice_runs/col-1/place``):

1. The ALU-edge pins of each lane moved under its column, between the bank
   strips beside the SRAM columns (23.2 to 111.6 um, columns 22.1 um wide),
   and were put in bit order: the twelve operand slots and four result
   components of bit 0, then of bit 1 and so on, so that a bit's collector
   and temporaries could stand in a narrow column over its 16 pins.
2. Every lane register and clock gate, and the logic in their fan-in cones
   that only one lane uses, traced through the netlist, was held in its
   column for global placement (15,900 cells and 2,560 um2 a lane, 54% of
   the column) and released afterwards. A strip of 4.32 um at the south edge
   was kept free for the port buffers, and 3.24 um beside each SRAM column
   for the bank logic.
3. ``PLACE_DENSITY_LB_ADDON`` 0.10, since the columns hold 54% of their
   area.

The placer's own estimate already showed the result. The global placement
log read::

  [INFO GPL-0047] Routing estimate: top 1% at 29.984 of the target, top 5% 9.278 horizontal, 26.886 vertical

against 1.42 for slice-place-1, and the router's estimate after placement::

  The tightest area, (117.4, 103.7) (119.7, 106.0) um, asks for 467% of what
  detailed routing fills with ease; 81% of the die asks for over 100%, and
  what passes 115% adds up to 455723 tracks, 95357 gcell edges lack tracks.

A global route of the placed database (10 congestion rounds, without the
tree) used 121% of M3 and 122% of M5, with 504,206 tracks of overflow.

Two causes. First, the lower bound of the placement density counts only
the area outside the regions, so the free cells were spread at 39%: the
write buffer and bank data registers went into the corners under the SRAM
columns, 50 to 150 um from the SRAM pins, and the SRAM edges became the
worst spots. Second, and more important, the lanes' own wiring turned
vertical. Summed over the nets of the placed database, the vertical extent
grew from 730,000 um (slice-place-1) to over 1.1 million. The largest part
are the decoded temporary selects: synthesis forms the product of
``temp_select`` and ``component_select`` once for each slot, 40 a slot and
about 290 a lane after sharing, and buffers each product out to all 32
bits. The stage B selects (``bank_source``, ``result_source``,
``delayed_source``) go to all 32 bits too. In a column 22 um wide, 32 bits
can only lie one above the other, so each of these 450 to 550 nets a lane
runs the height of the column, on M3 and M5, which have about 800 tracks in
that width. The bit order of the pins did not make the placer lay the bits
side by side.

.. list-table::
   :header-rows: 1

   * - Figure (placement)
     - slice-place-1
     - slice-col-1
   * - WNS (ps, ideal clocks)
     - +34.5
     - -81.7 (``gm_req_addr`` from the SRAMs, through the far bank logic)
   * - TNS (ps)
     - 0
     - -37,494
   * - Worst gcell (estimate)
     - 129%
     - 467%
   * - Die over 100%
     - 49.5%
     - 81%
   * - Cell area (um2)
     - 12,107
     - 12,518

Not run: clock tree, global route in the flow, detailed route. The next run
(slice-band-1) turned the bits the other way.
