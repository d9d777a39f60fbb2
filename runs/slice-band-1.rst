slice-band-1: lane columns cut into bands of four bits
======================================================

slice-col-1 showed that the broadcast selects, not the data, fill the
vertical layers of a narrow lane column. This run turned the bits the other
way: each lane's column was cut into eight bands of four bits, stacked from
the ALU edge up, so that the crossbar between the 40 temporaries and the 12
read ports of a bit would run along its band on M2 and M4. Run ``make -f
flow/slice.mk slice-place`` with the pins and columns of slice-col-1
(database ``build/cavy_slice_runs/band-1/place``):

- A cell's bit is taken from the register names (``data_out[i]``, bit i
  mod 32) and traced back through the fan-in cones that serve one bit
  alone: 72.7 um2 a bit, 291 um2 a band of 24.5 x 22.1 um (53.6%).
- The 1,255 cells a lane that serve every bit (240 um2: 396 select
  registers, 66 clock gates and the decoders) were left free, with rows of
  2.7 um between the bands for them.
- ``PLACE_DENSITY`` 0.64 outright, because the lower bound from
  ``PLACE_DENSITY_LB_ADDON`` counts only the area outside the regions.

It was worse again. A global route of the database after global placement
(10 congestion rounds) used 128% of M3 and M5 (626,619 tracks of
overflow), and the router's estimate after placement::

  The tightest area, (117.4, 98.0) (119.7, 100.3) um, asks for 810% of what
  detailed routing fills with ease; 85% of the die asks for over 100%

The nets now ran as the arithmetic said they would. Traced back through
their buffers to the cell that drives them, the vertical extent of the
placed nets was::

  driver                         nets   vertical (um)
  temp_select & component_select 3720   219,858   (1,170 NOR2 products)
  unbuffered logic              54523   216,741
  bank_source and friends        2055   114,667
  other buffered logic           1396    78,666
  output port buffers            2200    60,110
  clock gates                     277    54,508

The select products reach all eight bands of their lane, so each runs the
height of the column: about 550 a lane against 800 tracks. In slice-col-1
they were as long; here the crossbar is shorter, but the bands also drew
the free decoders into the 2.7 um rows and the bank logic packed at 64%
against the SRAM pins, which made the east column's edge the worst spot at
810%.

Either way a lane's 32 bits must meet about 550 broadcast nets and a
crossbar that wants a square of about 12 x 12 um for each bit. A column of
22 um gives the bits either no width (slice-col-1) or no height (this
run). Only a lane about as wide as it is tall keeps both short, which is
the two-by-two arrangement that the placer finds by itself.

.. list-table::
   :header-rows: 1

   * - Figure (placement)
     - slice-col-1
     - slice-band-1
   * - WNS (ps, ideal clocks)
     - -81.7
     - -16.7
   * - TNS (ps)
     - -37,494
     - -33.6
   * - Overflow, global route of the placed database (tracks)
     - 504,206
     - 626,619
   * - Worst gcell (estimate)
     - 467%
     - 810%
   * - Cell area (um2)
     - 12,518
     - 12,430

Not run: clock tree, global route in the flow, detailed route. The fix that
the netlist needs is in the implementation notes ("Routing"): fewer and
later select products, which is an RTL change.
