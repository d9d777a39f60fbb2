slice-signoff-2: the slice signed off
======================================

Run ``signoff run signoff/cavy_slice.toml --record`` on commit 724829e, on
the routed slice of run slice-skew-1 (its final DEF is byte for byte that of
``make slice-final`` in ``build/cavy_slice``), in 39 minutes. It ends
**SIGNOFF PASS**: every check passes, and frozen, antenna, rebuilt, levels,
goals, faults and record have nothing to judge. The figures went into
``runs/signoff.csv``.

::

  PASS  clocks       10 of 10 items passed, 1804 s
  PASS  slack        36 of 36 items passed, 573 s
  PASS  ir           2 of 2 items passed, 2337 s
  SIGNOFF PASS cavy_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-1
     - slice-signoff-2
   * - Verdict
     - OPEN (port skew)
     - PASS
   * - Port skew, func, SS (ps, at most 37)
     - 42.3
     - 23.3 (``u_buffer.g_bank[2].g_entry[0]``)
   * - Setup slack, SS (ps)
     - +5.8
     - +9.7 (``u_command.command[193]`` to an SRAM write input)
   * - Hold slack (ps)
     - +7.0
     - +6.9
   * - Clock slew at TT (ps, at most 60)
     - 49.3
     - 50.2
   * - Static drop, VDD / VSS (at most 1%)
     - 0.68% / 0.65%
     - 0.67% / 0.67%
   * - Power (mW)
     - 74.6
     - 74.5
   * - Cell area (um2)
     - 13,521
     - 13,440

Timing, power and drop through the SRAMs rest on their typical-only views
and are estimates, as sign-off notes. The drop is the slice's own share of
the 3% limit, with the supplies fed at the 975 points where the top's via
stacks land; the sum with the top's drop is not measured yet, since the top
is not routed.
