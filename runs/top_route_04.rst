top_route_04: the top in the main build, its grid and its hold repair
=====================================================================

The top was built for the first time in the project's own flow on the
routed partition's views, from synthesis to the merged GDS and its
hand-off views. The partition was built again beside it (route_04) and gave the same
layout as route_03, figure for figure, and a whole sign-off run of it gave
SIGNOFF PASS again (27 passed). Every top build below took 4 to 6 minutes
on four threads, so each fix was tried on the whole layout.

First build and the bump-fed grid
---------------------------------

The first build met timing in the flow's own report and, in a partial
sign-off run, in sign-off's slack, electrical, routing and power checks.
Global routing ended with 21 tracks of overflow on M6 (80 in the trial
route of top_route_03, before each M5 to M8 via stack was held to four
rows of cuts), and detailed routing with no violation.

The drop analysis, now fed only at the bumps that the integration notes
give, failed::

  FAIL  ir           0 of 2 items passed, 554 s
          fail drop/VDD: 5.39 % (at most 2), 37.7 mV at u_out_fifo.g_sram[3].u_sram.u_macro (345.028, 78.72)
          fail drop/VSS: 6.0424 % (at most 2), 42.3 mV at u_out_fifo.g_sram[2].u_sram.u_macro (324.292, 78.72)

That run counted no power in the partitions, whose own sign-off was still
running, so the drop came from the center region alone (19.7 mW of logic
and 26.5 mW of SRAMs). A map of the drop showed the whole center region at
4 to 17 mV, rising toward its middle, and the SRAMs' pins another 20 mV
above their surroundings. M8 and M9 carry supply only, but held 1.6 um
straps at 10.8 and 12.1 um, 15% of each layer per rail at 0.4 ohm a
square. The second build fills both layers with 2 um straps (the layers'
widest) at a 6 um pitch, and gives the SRAMs M5 pairs at three times the
logic's density over their M4 pin stripes.

.. list-table::
   :header-rows: 1

   * - build
     - M8 and M9 straps
     - power counted
     - drop VDD
     - drop VSS
     - M6 overflow
   * - first
     - 1.6 um, 10.8 and 12.1 um pitch
     - 62.2 mW, partitions not counted
     - 5.39%
     - 6.04%
     - 21
   * - second
     - 2.0 um, 6.0 and 6.05 um pitch
     - 141.1 mW, partitions at 9.835 mW each
     - 1.83% (12.8 mV), worst rail
     - passes
     - 17

Constraints for flat timing
---------------------------

The project's flat timing check failed on the second build with setup
-390.9 ps on the scan links and hold -26.6 ps in shift mode. The scan
links and lane resets were bounded with ``-to`` on partition pins, which
are endpoints at the top alone but hierarchical pins in the flat design,
so flat timing left the lane resets unbounded and timed the scan links as
half-cycle core_clk paths. They now use ``-through``. The shift-mode miss
came from the top's clock mux, which puts scan_clk on the core_clk spine.
Each partition takes scan_clk from its own pin in that mode and ignores
its core_clk pin, but flat timing saw a second, earlier scan_clk at the
partition registers. The spine taps into the partitions are now held at 0
in shift mode.

Hold repair
-----------

The first build held 7,704 hold buffers, and its center region came to 60.5% after
routing against 51.6% after placement. A check of the buffered scan links
on the routed layout showed 20 to 40 ps more hold slack than the margin,
and a repair on that layout with the routed parasitics found only 7 of its
endpoints under 10 ps. The buffers came from the stages before detailed
routing, each of which repaired hold to a margin of 10 ps on estimated
parasitics, and at global route that estimate read the short scan links
far worse than extraction does. Hold is now repaired only after detailed
routing, with misses beyond 25 ps fixed earlier.

.. list-table::
   :header-rows: 1

   * - hold margins (before routing / after routing, shift and func)
     - tree and its repair
     - global route
     - after routing
     - hold buffers
     - flat hold
   * - 10 (shift 2 at the tree) / 2 and 4
     - 2,972
     - 2,480
     - 2,303
     - 7,754
     - not run
   * - 0 / 2 and 4
     - 2,688
     - 3,626
     - 1,605
     - 7,918
     - not run
   * - -25 / 2 and 4
     - 558
     - 0
     - 4,607
     - 5,165
     - -1.2 ps (shift, FF)
   * - -25 / 8 and 4
     - 558
     - 0
     - 6,890
     - 7,448
     - +2.5 ps

The margin of 2 ps after routing left one path from a top register into a
partition input 1.2 ps short in flat timing, which reads such paths a few
picoseconds worse than the partition's timing view. Shift mode now repairs
to 8 ps, which costs 2,283 buffers back. A limit on the tree's own skew
(``-max_skew 40``) left 7,535 hold buffers and was not kept. The buffered
links sit between leaves of the top's core_clk tree up to about 36 ps
apart at FF, so reordering the chains by clock leaf after the tree is the
next step to take these buffers out. It is not done.

Final figures
-------------

Flow report of the last build (``timing_func`` and ``timing_shift`` in the
final stage) and the project's checks on the routed netlists and SPEFs:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - functional setup, SS / FF
     - +3.5 ps / +62.7 ps
   * - functional hold, SS / FF
     - +29.7 ps / +8.2 ps
   * - shift hold, SS / FF
     - +27.2 ps / +7.3 ps
   * - flat timing, worst setup / hold over both modes and corners
     - +3.5 ps / +2.5 ps
   * - core_clk over every sink of the nine pieces
     - 462.2 ps insertion, 94.8 ps skew
   * - acq_clk
     - 218.8 ps insertion, 71.4 ps skew, earliest 147.5 ps
   * - rx clocks
     - 218.1 ps insertion, 43.8 ps skew
   * - Gray pointer spread, worst of 18 buses
     - 12.4 ps
   * - strip utilization (routed) / SLVT share
     - 0.617 / 11.6%
   * - hold buffers in the top
     - 7,448
   * - global-route overflow / router violations
     - 17 tracks on M6 / 0

The earliest acq_clk flop (147.5 ps) is a synchronizer's first stage on its
early tap. The whole sign-off run of this layout is recorded in
signoff_01.
