slice-signoff-4: the slice signed off again on its current GDS
==============================================================

The slice was rebuilt after slice-signoff-3, when 55af69e changed a
synchronizer shared with the top (``rtl/common``). Its DEF and netlist came
out the same, but its GDS header carries a new date, so the top's
``levels`` check no longer found the signed-off GDS. A whole sign-off run
of the slice on the rebuilt database, with the RTL and testbench of
97c8b8f (the group memory change of d70077a reaches the slice's run only
through the testbench, which runs the slice inside the top), gave::

  PASS  slack        36 of 36 items passed, 2006 s
  PASS  ir           2 of 2 items passed, 3489 s
  PASS  drc          3 of 3 items passed, 3558 s
  SIGNOFF PASS cavy_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +5.3 ps at SS, hold +2.5 ps at FF, port skew 20.3 ps and a static
drop of 0.68%, the figures of slice-signoff-3. The run took 59 minutes on
four threads beside two flow runs.
