slice-signoff-3: the slice signed off again with its ALU valid driver
======================================================================

Run ``signoff run signoff/cavy_slice.toml --record`` on commit 315a801,
after ``make slice-final`` rebuilt the slice with 70 fF on ``alu_op_valid``
(top-valid-1). The slice's layout changed from synthesis on, so the whole
run was repeated. It passes::

  SIGNOFF PASS cavy_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-2
     - slice-signoff-3
   * - Setup, SS (ns)
     - +0.0097
     - +0.0053 (``u_command.command[187]`` to bank 1's SRAM data pin)
   * - Hold, FF (ns)
     - +0.0069
     - +0.0025 (write buffer entries, scan path)
   * - Port skew, SS (ns)
     - 0.0233
     - 0.0203
   * - Static IR drop, VDD and VSS
     - 0.67%, 0.67%
     - 0.68%, 0.65%
   * - Power, workload at TT (mW)
     - 74.5
     - 74.8
   * - Cell area (um2)
     - 13,440
     - 13,498

The deck ran on 65 of the die's 322 windows, as the command chooses them,
and 22,959 markers lie in the nine rules that stock blocks break too. The
``exceptions`` check notes that the multicycle paths at lines 88 and 89 of
the slice's functional constraints need the project's own proof or
assertion, and the slice implementation document argues them from
the scan protocol (section "Scan"), as in slice-signoff-2.
