layout_08: release 1.6 laid out
===============================

Release 1.6 changes only the output FIFO's clear handshake (faults_03), so
the partition's layout is that of layout_07, unchanged, and the top was
laid out again from synthesis. Six runs of the top were made, each from
an empty stage folder with ``make all THREADS=8``. The first three took
the RTL of ``487f12a``, the last three the final RTL (``afd7ad9`` and
``59a4fbe``, which add the acknowledge held after a side's own reset).
The new RTL moved the top's clock trees enough that three clock rules,
each met by a few picoseconds in layout_07, came out the wrong side of
their limits, and each was mended in the flow's scripts rather than by a
setting sweep.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - run
     - change
     - result (checks on the routed levels)
   * - 1
     - RTL ``487f12a``, flow of release 1.5
     - every check passes but core_clk skew, 109.4 ps against 100: the core_clk synchronizers' first stages of the FIFO, on their early taps, arrive at 311.9 ps (early, SS with OCV) against a partition's latest flop at 442.9 ps. The tree estimate had put the taps 9.2 ps short of their goal (bulk less 40 ps), and the chain rule adds a buffer only for more than 10 ps.
   * - 2
     - tap goal at bulk less 30 ps
     - one chain buffer on the taps; core_clk skew 101.7 ps, now between partitions: band 2's latest flop at 445.3 ps against band 6's early taps at 321.9 ps. The partitions' clock pins spread from 235.1 to 245.0 ps, since each spine pair feeds one tap from a partition further away. Shift hold at FF +0.5 ps (read pointer into its synchronizer).
   * - 3
     - post-route trim of the spine taps' threshold voltage flavor, nearest the mean (``flow/spine_trim.tcl``)
     - pins from 236.9 to 242.0 ps; every check passes, core_clk skew 86.7 ps, worst pair 95.7 ps
   * - 4
     - final RTL
     - shift hold at FF -7.6 ps on the seven read pointer bits into their core_clk synchronizers. The whole chain buffer left the taps 6 ps past their goal and, once routed, 17.5 ps later than the skew limit needs, while the acq_clk flops that launch the pointer sat 10 ps ahead of the core_clk mean while shifting. The write pointer kept 27 ps. The pointers' functional bound of 120 ps leaves only 13 ps, too little for a delay cell. acq_clk skew 79.8 ps, core_clk 97.9 ps (the trim nearest the mean had moved band 1 to the latest).
   * - 5
     - the tap chain's last buffer trimmed to its goal; the acq_clk scan goal 5 ps after the core_clk mean instead of 10 ps ahead; the spine trim chooses the least spread plus the mean's shift over all flavors
     - spine pins from 238.8 to 241.1 ps; core_clk skew 87.6 ps, worst pair 94.1 ps; shift hold at FF +4.8 ps (read pointer) and +18.9 ps (write pointer); acq_clk skew 80.7 ps against 80: its own taps were 5.3 ps short of their goal and got no buffer
   * - 6
     - a tap chain starts at a shortfall of 4 ps, since its trimmed buffer lands that near
     - every check passes; core_clk skew 93.9 ps (worst pair 93.9 ps), acq_clk 66.6 ps; shift hold at FF +3.0 ps (read pointer) and +7.0 ps (write pointer); spine pins from 237.5 to 239.7 ps

Each run rebuilt the top from the stage that its change touched, each
stage from an empty folder: runs 1 and 4 from synthesis, runs 2, 5 and 6
from the floorplan, run 3 from the clock tree. Run 6 took about 15
minutes by the machine's clock on eight threads. The layout of run 6 is
the release's, and ``make all`` on the committed tree finds it up to
date.

Figures
-------

Clock, Gray, utilization and flat timing figures come from ``make
checks-routed``, placed utilization from the same script on the placed
DEFs, cell counts from the databases without taps, fill and macros, and
the top's sign-off figures from the release run (signoff_08). The
partition's figures are those of layout_07.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_07
     - layout_08, run 6
   * - top setup, hold (sign-off's slack check)
     - +12.3 ps, +1.7 ps
     - +11.5 ps, +0.7 ps (shift at FF)
   * - flat setup, hold (own check)
     - +8.2 ps, +4.2 ps
     - +8.2 ps, +3.0 ps
   * - core_clk insertion, skew at SS with OCV
     - 440.7 ps, 98.7 ps
     - 439.7 ps, 93.9 ps
   * - acq_clk insertion, skew
     - 201.8 ps, 65.3 ps
     - 198.3 ps, 66.6 ps
   * - Gray spread, SLVT share
     - 9.6 ps, 10.4%
     - 9.6 ps, 11.4%
   * - utilization, placed and routed
     - 58.0% and 51.6%; 59.9% and 54.0%
     - 58.1% and 51.3%; 59.9% and 53.7%
   * - cells placed (8 partitions and the top)
     - 202,513 (21,306 and 32,065)
     - 202,282 (21,306 and 31,834)
   * - cells routed
     - 210,323 (21,968 and 34,579)
     - 210,642 (21,968 and 34,898)
   * - top cell area (sign-off)
     - 4,686.7 um2
     - 4,658.0 um2

The thinnest margins are the top's sign-off hold of +0.7 ps, on the read
pointer into its core_clk synchronizer while shifting at FF, and the
partitions' pair in core_clk's skew (6.1 ps under the limit). The top's
placed utilization (51.3%) is 0.3 points above the floorplan check's
lower bound, as design review R40 notes.

Not run
-------

The layout was not built a second time from an empty ``build/``, and the
partition's stages were not run again. Runs 1 to 5 were not taken to
sign-off.
