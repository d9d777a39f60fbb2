top-split-3: the narrowed request words with the balanced tree, routed once
============================================================================

Run ``make top-grt``, then ``make top-final``, on commit 984f5fd: the store
data split and the lane column rule of top-split-2 together with the clock
tree of top-cts-3, and the slice of slice-signoff-3.

The placement is that of top-split-2 to the last figure, since the tree
comes after it. The tree and the global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-split-2
     - top-split-3
   * - Placed WNS (ps)
     - -1,554.3
     - -1,554.3
   * - WNS after the tree (ps)
     - -1,594.1
     - -1,577.6
   * - Hold after the tree (ps)
     - -60.5
     - -66.0
   * - WNS at global route (ps)
     - -2,830.2
     - -2,868.0
   * - Global route overflow (tracks)
     - 366,678
     - 361,608
   * - Skew at the slices' clock pins (ps)
     - not run
     - 32.5

The check of the slices' clock pins misses by 2.5 ps on this placement
(24.3 ps on that of top-chain-5)::

  u_slice0      341.2     359.6     700.7      1291     668.2     700.2
  u_slice3      342.5     359.6     702.0      1423     670.9     703.4
  FAIL  clock_pins: skew 32.5 ps, above 30 ps

Slices 0 and 3, at the die's ends, come about 30 ps after the earliest of
their registers even without a delay buffer, and the hook can only delay a
slice's pin.

The detailed route ran while ``signoff/pending`` lists the overflow. The
router stopped after its first pass, in 8 minutes, with every net routed::

  [WARNING DRT-9910] 702882 violations are left after 0 rounds; this layout does not close.

That is a quarter of top-pass-1's 3.0 million. Extraction then refused the
layout, so the stage's report and the stage failed::

  [ERROR RCX-0577] 49517 faults of the layout; no parasitics are kept.

So the top still has no GDS and no whole sign-off run. A route that its own
extraction refuses would give sign-off nothing to time, and its DRC and LVS
would only count the shorts; the first whole run waits for a global route
without overflow.

A finer delay at the slices' clock pins
---------------------------------------

The hook that centres each slice's clock pin among its registers had only
small buffers to choose from. Slices 0 and 3 came 12 ps past the middle of
their registers with one of them and further before it without. With the
strong buffers (BUFx6f, BUFx8, BUFx12f) among the choices, which add the
smallest steps, ``make top-cts`` and ``make check-clock-pins`` on the same
placement give::

  slice        pin_ps insert_ps   mean_ps registers  early_ps   late_ps
  u_slice0      327.7     359.6     687.3      1291     668.3     700.2
  u_slice3      328.5     359.6     688.0      1423     670.9     703.4
  PASS  clock_pins: skew 19.0 ps, at most 30 ps

Setup after the tree is -1,577.9 ps and hold -66.0 ps, as before.

The global route after this tree (commit ec4134d, row top-split-4 of the
runs table) has 398,477 tracks of overflow against 361,608, with WNS
-2,951.2 ps and hold -241.1 ps at SS: the tree changed by a few buffers, and
the global route of a strip this full moves by a tenth under such changes.
