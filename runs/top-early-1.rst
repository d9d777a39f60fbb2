top-early-1: early sign-off of the top with its own scan chains
===============================================================

We ran ``signoff run signoff/cavy_rf.toml --early build/cavy_rf/cts/4_cts.def``
three times on the clock-tree database, each with its own ``--out`` under
``build/cavy_rf_runs/early-cts-N``, to check the constraints once the top's
own chains were stitched.

The first run could not read the shift constraints::

    ERROR sdc          0 of 1 items passed, 88 s
            error run: openroad exited with 1: Error: constraints/cavy_rf.shift.sdc:95: invalid command name "all_fanin"

We had found each chain's clock with ``all_fanin``, which the layout tool
takes and sign-off's timer does not. Both constraint files now find it by a
walk from each register of ``clk_fabric`` and ``clk_reg``, back from its SI
pin and on from its output, through the port buffer and the repeaters of the
repairs. The fabric chains end in channel 2, 430 um from their ports on
the west edge, and the repairs put up to eight buffers on that way, so the
walk goes 16 levels deep.

The second run failed one item::

    FAIL  constrained  18 of 19 items passed, 278 s
            fail crossings/func: clk_core to clk_fabric: no bound on the paths to reset_fabric_east_q$_DFF_P_/SI, u_l2_stage1.data_out[574]$_DFF_P_/SI; clk_core to clk_reg: no bound on the paths to u_reg_port.reg_rdata[16]$_DFFE_PP_/SI

In functional mode every scan port had its delay on ``clk_core`` and a full
false path. Now that ``scan_in[64]``, ``[65]`` and ``[82]`` feed the first
flops of the fabric and register-port chains, those were crossings without a
bound. The functional constraints now give each chain's ports the clock of
its own flops, as shift does, so no scan port starts a crossing, and the
false paths stay.

The third run, on the database of the RTL of f66f304, passed every check
that an early run makes::

    PASS  exceptions   3 of 3 items passed, 253 s
    PASS  constrained  19 of 19 items passed, 254 s
    PASS  sdc          24 of 24 items passed, 261 s
    SIGNOFF PARTIAL cavy_rf (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1
     - Run 2
     - Run 3
   * - lock, placement
     - pass
     - pass
     - pass
   * - sdc, exceptions
     - could not run
     - pass
     - pass
   * - constrained
     - could not run
     - 18 of 19
     - 19 of 19

An early run times with ideal clocks and no parasitics, so slack, clocks and
electrical rules were not judged.
