slice-derate-1: the slice with the SRAM scaled to each corner
=============================================================

Until this run the SRAM's typical view took 10% either way at every
corner, while the kit's own cells move far more: DFFHQNx1's clock to
output is 1.41 to 1.59 times the typical at SS and 0.67 to 0.73 times at
FF. The constraints now give the SRAM 1.67 late (1.59 with 5% OCV) and
1.59 on its setup and hold at SS, 0.64 early at FF, and keep the 10% on
the other side of each corner (0a7c192; Cavy-RF implementation, "SRAM
timing at the corners"). The slice was built again from synthesis on
0a7c192, whose slice inputs are those of the later commits, on four threads, and
signed off whole (slice-signoff-6, six threads, beside the top's flow).

The SRAM's read at SS went from 240 to 364 ps. The flow repairs both
corners with the SS figure on the SRAM's checks, so hold at its inputs is
80 ps there, and repair after the tree added 11,456 hold buffers. The
routed slice has 98,894 cells and 14,157 um2 of cells (13,498 um2 before),
66.2% utilization, and no router violation.

Results
-------

.. list-table:: Slice, 740 ps, extracted
   :header-rows: 1

   * - Figure
     - slice-signoff-5 (typical SRAM + 10%)
     - slice-derate-1, flow's report
     - slice-signoff-6
   * - Setup, SS
     - +5.3 ps
     - -134.6 ps
     - -90.8 ps (output), -58.1 ps (register)
   * - Hold, SS
     - passes
     - +21.8 ps
     - +21.4 ps
   * - Setup, FF
     - passes
     - +79.8 ps
     - +92.9 ps
   * - Hold, FF
     - +2.5 ps
     - +5.6 ps
     - +4.0 ps
   * - Port skew, SS
     - 20.3 ps
     - not judged
     - 55.7 ps at 36 of 12,672 port registers (limit 37)
   * - Slew over the limit
     - none
     - not judged
     - 2 pins (373 ps on rebuffer8986/A, limit 320)
   * - Static IR drop
     - 0.68%
     - not judged
     - 0.81% (limit 1%)

slice-signoff-6 ends SIGNOFF FAIL with 24 checks passing, and slack,
clocks and electrical failing. It ran on 9ad0c41, whose testbench does not
yet hold the case for short core resets; its function checks passed
(bench, gate simulation, coverage, mutants, equivalence).

Sign-off's slack check reads::

  fail output_setup/func/SS: -0.090787 ns, u_banks.u_bank3_lanes01.u_macro/rd_out[30]
       to gm_req_addr[30]; 40 of 2321 endpoints miss
  fail setup/func/SS: -0.058083 ns, u_banks.g_bank[1].u_data.data_out[5]$_DFF_P_/QN
       to u_lane0.g_slot[3].u_operand.data_out[5]$_DFF_P_/D; 23 of 39162 endpoints miss

The output misses are structural. ``gm_req_*`` leaves from the SRAM read
in the same cycle, and the bank w SRAMs stand at the south end of their
columns, 172 um from the north edge: 364 ps of read, 35 ps of select and
about 270 ps of buffers and wire do not fit into 740 ps less the 140 ps
budget and the uncertainty. A register
on the way would add a cycle to the group memory load, which already takes
the nine cycles allowed. The register misses (bank y's data register to
lane 0's operand registers, one bit) and the SRAM write-data misses come
from the denser layout. Every figure on an SRAM path is an estimate, since
it rests on the typical view.

Flow report against sign-off
----------------------------

The flow's report of the final database read -134.6 ps where sign-off
reads -90.8 ps on the same path. Both sessions read the SPEF first, then
the SDC, then the SPEF again, and give the same clock arrivals (the SRAM's
clock at 391.3 and 391.8 ps). With sign-off's SPEF and its Liberty copies in
the flow's timer, the report still read -133.6 ps, so neither the
extraction nor the clock gates' arcs are the cause. The difference is in
the output delay's reference pin, which both timers pick at the mean arrival
(two pins with the same 339 and 390 ps early and late arrivals)::

  flow's timer   reference pin at 338.8 ps (early), reconvergence +9.7 ps
  sign-off       reference pin at 388.3 ps, reconvergence 0

The flow's timer takes the early arrival of the reference pin for an
output's setup check and sign-off's timer the late one. That is 40 ps on
every output, which the flow reads tighter. The row of ``signoff/pending``
that let the flow's report fail said the report timed both corners in one
session. It times one, and that row's figure came from an earlier run; the
row now gives this cause and this run's figure, and the check fails when
the routed slack is worse than the listed figure.

The clocks check fails on lane 3's result registers, which the tree of the
denser layout clocks 56 ps after the mean. The two slew misses are
buffers that repair left on long nets. Neither was mended in this round:
a change to the slice's layout would call for another build of the top.
