top-space-1: M2 and M3 gaps at line ends in the top's GDS
========================================================

The top's GDS was found to hold M2 and M3 edges closer than the kit's 18 nm
at places that sign-off's ``drc`` did not mark, such as an M3 gap at (0.081,
240.516) um on the west edge of the strip. The flow's KLayout deck, which
sign-off's ``drc`` runs on ASAP7, drops from its 18 nm rules every marker
that touches an edge of 36 nm or less, and sign-off reads that deck in about
a fifth of the top's 10 um windows. The check
``scripts/check_metal_space.py`` and the deck
``signoff/rules/metal_space.drc`` now mark every gap under 18 nm on both
layers, line ends and corners included, over the whole GDS (Cavy-RF target
checks, "M2 and M3 spacing at line ends").

Both levels were built again from synthesis on 9e4ca41, on four threads, on
a new build host. Their stage figures are those of slice-derate-1 and
top-abort-1 to the last digit: slice setup -134.57 ps and 0 router
violations; top overflow 241,289 tracks, 630,683 violations after the
router's one start, -681.5 ps after the tree.

Results
-------

.. list-table:: Gaps under 18 nm (``make check-metal-space``, 4 threads)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - M2
     - 0
     - 3,188, smallest 6.0 nm
   * - M3
     - 0
     - 3,320, smallest 2.0 nm
   * - Where
     - 
     - 6,445 in the strip, 63 in the channels, none inside the slices
   * - Edges
     - 
     - every gap lies between two edges of 18 nm, the ends of
       minimum-width wires; 4,550 gaps of 8 nm, 1,086 of 14 nm, 218 of 2 nm
   * - On a violation of the router's own report
     - 
     - all 6,508 (within 50 nm, same layer)
   * - Time
     - 2 minutes
     - 5 minutes

The first of the top's M3 markers is the gap at (0.081, 240.516) um,
14 nm wide. The other places first seen, M3 at (249.777, 285.183),
(221.193, 284.139), (377.541, 242.826), (374.409, 273.684) and
(376.821, 266.661) um and M2 at (374.031, 244.269) um, are markers too,
with gaps of 8, 8, 2, 14, 8 and 8 nm. The router's report holds 630,683 violations, 133,765 of them
on M2 and M3: 61,614 shorts, 43,576 line-end keep-out, 18,431 line-end
spacing, 6,974 spacing, 3,158 corner spacing and 12 dead-end markers. The
router's log ends with "630683 violations are left after 0 rounds; this
layout does not close", names 107,428 nets that meet in more places than
its rounds can part, and rests after its first start. The gaps are
therefore the line ends of a route that does not close, in every part of
the strip, not a separate fault of the merge, the pins or the slices: none
lies where the router reports nothing, and none lies inside a slice.

Sign-off's ``drc`` with the new deck (``--only drc``, with the configuration
of df58f22) passed on the slice: the deck ran over the whole slice GDS with
no marker (item ``own/metal_space``, 491 s for the check with the flow's
deck on 65 of 322 windows). On the top it ran over the whole GDS too and
marked the same 3,188 M2 and 3,320 M3 gaps, beside the flow deck's 10
failing rules in 337 of 1,682 windows (16,683 V6.S.1-2-3, 8,156 M4.S.2,
7,310 M5.S.2, 5,969 M6.S.2, 5,204 V5.S.1-2-3, 5,161 V4.S.1-2-3, 2,896
M7.S.2, 576 M2.S.6, 261 M6.W.2 and 52 M3.S.6 markers): 52,268 judged markers
in 2,329 s, the check open under ``cavy_rf:drc``.

Excerpts of the two reports (``signoff run ... --only drc``):

.. code-block:: text

   cavy_slice
   PASS  drc          4 of 4 items passed, 491 s
           note: the deck ran on 65 of the die's 322 windows; --seed draws others

   cavy_rf
   OPEN  drc          4 of 16 items passed, 2329 s
           fail own/metal_space/M2.space_18nm: 3188 of 'Two M2 edges closer than
             18 nm, line ends and corners included' at (488.04, 251.29) in cavy_rf, ...
           fail own/metal_space/M3.space_18nm: 3320 of 'Two M3 edges closer than
             18 nm, line ends and corners included' at (539.18, 279.31) in cavy_rf, ...
           fail rule/V6.S.1-2-3: 16683 of 'Min. spacing between V6 : 45nm' ...
           note: the deck ran on 337 of the die's 1682 windows; --seed draws others

Diagnosis and what follows
--------------------------

No edit of the routed database removes these gaps: two line ends of
different nets on one track can only be parted by routing one of them
again, and the router does not go on while the global route overflows.
They stay listed under ``cavy_rf_metal_space`` with their count, and the
check holds the top to no more than that count, until the strip routes
(``cavy_rf_route_overflow``). The slice, which routes clean, is held to
none in CI.
