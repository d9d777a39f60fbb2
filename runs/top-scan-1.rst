top-scan-1: the top's own scan chains stitched after global placement
=====================================================================

We ran ``make -o slice-views -o top-synth top-place NUM_CORES=4`` with the
stitcher of ``flow/common/scan_stitch.tcl`` called from the top's hook after
global placement (``flow/top/placed.tcl``), and then ``make equiv-top`` on
the placed database. The RTL, the slice views and the floorplan are those of
top-place-1.

The first try stopped in global placement::

    [ERROR FLW-0912] scan_stitch: no free scan_in ports

The stitcher now takes only the scan port pairs that nothing uses yet, so
that the 64 pairs that pass to the slices stay as they are. It counted a
``scan_out`` as free only when a tie cell drove it, but synthesis had put a
BUFx2 behind the tie cell of each of the top's 19 ``scan_out`` bits. The
check now looks through buffers and inverters to the tie cell, and the
stitcher removes the tie and its buffers once the chain's last flop drives
the port.

Two more changes were needed at the top. The first stages of the two-flop
synchronizers take their synchronous reset through a gate, so the old test
(a flop fed through buffers and inverters from a port or another domain)
found none of them. A flop now counts as a first stage when a flop of
another domain reaches its D input through any gates, and a port still only
through buffers and inverters. The L2 hop nets are kept from the repairs,
and the next flop's SI pin is joined to them. Such a net is released for
that one connection, since the database refuses a new pin on a kept net, and
no chain ends on one. In the slice, with one domain and no kept nets, both
changes leave the chains as they were.

The second try stitched the chains and proved the netlist::

    [INFO FLW-0918] scan_stitch: 19 free scan port pairs, from scan_in[64]
    [INFO FLW-0915] scan_stitch: chain 64 (clk_fabric rise) holds 578 flops
    [INFO FLW-0915] scan_stitch: chain 66 (clk_core rise) holds 730 flops
    [INFO FLW-0915] scan_stitch: chain 82 (clk_reg rise) holds 89 flops
    [INFO FLW-0911] scan_stitch: level 0 of the port_net1946 tree has 1024 buffers
    [INFO FLW-0992] placed: 38 scan ports of the top's own chains buffered
    equiv: PASS

The synchronizer test was tried on the stitched database: it marks
``u_reg_port.u_abort_sync.stage1``, ``u_core_regs.u_request_sync.stage1``
and the three reset synchronizers' first stages, and none of their second
stages. It marks 710 flops in all, among them the register port's held
data, which only keeps them from the end of a chain. No chain ends on a
marked flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - With the top's chains
   * - Top's own chains
     - none
     - 19: 16 of clk_core (730, the last 720), 2 of clk_fabric (578, 577),
       1 of clk_reg (89)
   * - ``scan_en`` tree buffers
     - none
     - 1,092 (1,024 + 64 + 4), 211 of them in regions
   * - Equivalence of the placed netlist
     - refused, open SI pins
     - EQUIVALENT, 21 s
   * - WNS, placed (ps)
     - -737.6
     - -752.0
   * - TNS, placed (ns)
     - -709.6
     - -706.9
   * - Cells, with buffers
     - 96,213
     - 97,030
   * - Worst hold, ideal clocks (ps)
     - +21.7
     - +21.7

The 14 ps lost on the worst path lie on the same ALU valid gate as before,
within the spread of repeated placements. We did not simulate a shift
through the chains, and the sign-off check of crossings was not run on the
stitched layout.
