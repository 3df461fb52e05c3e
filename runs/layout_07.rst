layout_07: release 1.5 laid out
================================

Release 1.5 lays both levels out from the RTL of commit ``223116b``, which
mends the commit copy, the end of a pending commit and the output FIFO's
clear handshake (faults_02). Outline, floorplan, power grid, clock and
repair scripts are those of layout_06 unchanged, and one build of both
levels from synthesis on (``make all THREADS=8``) passed every check of the
project and every check of sign-off that does not need the testbench, at
the first attempt. The build ran on eight threads, where layout_06 used
four, and took about 4 minutes by the machine's clock.

The RTL adds 4 flip-flops to a partition (the copy counter) and 16 to the
top (the FIFO's two guard counters and the record of tagged windows), as
the scan chains show (4,823 flops a partition, 4,819 before), and the
placed netlists grew by 176 cells a partition and 435 cells in the top.

Figures
-------

Timing, clock and utilization figures come from the project's checks on
the routed levels (``make checks-routed``) and sign-off's layout checks
run with ``--only`` (all groups but those that need the testbench), cell
counts from the placed and routed databases without taps, fill and
macros.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_06, layout 3
     - layout_07
   * - partition setup, hold (sign-off's slack check)
     - +5.0 ps, +5.8 ps
     - +2.4 ps, +3.9 ps
   * - top setup, hold (sign-off's slack check)
     - +13.2 ps, +2.0 ps
     - +12.3 ps, +1.7 ps
   * - flat setup, hold (own check)
     - +12.5 ps, +4.2 ps
     - +8.2 ps, +4.2 ps
   * - core_clk insertion, skew at SS with OCV
     - 447.5 ps, 95.6 ps
     - 440.7 ps, 98.7 ps
   * - rx_clk, acq_clk skew at SS with OCV
     - 53.2 ps, 60.3 ps
     - 46.9 ps (worst pair 50.9), 65.3 ps
   * - Gray spread, SLVT share
     - 9.6 ps, 10.8%
     - 9.6 ps, 10.4%
   * - utilization, placed
     - 57.8%, 51.2%
     - 58.0%, 51.6%
   * - cells placed (8 partitions and the top)
     - 200,670 (21,130 and 31,630)
     - 202,513 (21,306 and 32,065)
   * - cells routed
     - 209,504 (21,819 and 34,952)
     - 210,323 (21,968 and 34,579)
   * - cell area (sign-off)
     - 3,519.4 um2, 4,713.2 um2
     - 3,525.9 um2, 4,686.7 um2

The worst partition setup path runs inside the CORDIC (``g_stage[5]`` to
``g_stage[6]``), as before, and the worst flat hold (+4.2 ps at FF) is
the top's synthesis register into the SRAM's write data, an estimate on
the SRAM's typical view. The top's sign-off hold of +1.7 ps and the
core_clk skew of 98.7 ps (limit 100 ps, between a partition's
``tone_phase`` register, 440.7 ps late, and a partition's Gray
synchronizer, 320.4 ps early) are the thinnest margins.

Not run
-------

Sign-off's lock, design, bench, coverage, mutant, gate-level, power,
levels and record checks need the testbench of release 1.5 and ran in
the release run (signoff_07). The layout was not built a second time
from an empty ``build/``.
