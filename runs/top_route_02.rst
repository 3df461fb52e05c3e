top_route_02: the top on routed partition views, balanced in both modes
=======================================================================

This run took the top from its floorplan to a merged GDS on the views of a
routed partition, taken from a partition run that was still in progress
and copied beside the top's build for this run alone. Its figures are
therefore estimates of what the project's own views will give. The run
exercised the balance of the core_clk trees and showed that the shift mode
needs one of its own.

Functional balance
------------------

The routed partition's slow view gives 123.5 ps of insertion on core_clk
at its earliest flops and 177.8 ps at its latest. The spine reached the
eight partition pins at 268.6 to 276.7 ps, and nine buffers at the root of
the top's own core_clk tree brought its flops to the partitions' mean::

  func core_clk partition pins 268.6 to 276.7, insertion inside 123.5 to 177.8, delay buffers 9
  func core_clk top core_clk flops 424.8 to 456.5, mean 435.2
  func core_clk all nine pieces 392.1 to 456.5, skew 64.4
  func core_clk top acq_clk flops 178.6 to 188.1, mean 182.5

These are late arrivals at the slow corner with the 1.05 derate, after the
tree step. So core_clk reaches at most 456.5 ps against the cap of 595 ps
and spreads 64.4 ps over the nine pieces against the limit of 100 ps. The
acq_clk tree needed no delay to stay inside its window of 150 to 230 ps,
and its SRAM read clocks arrive at 200.4 to 205.2 ps. Each lane clock
reaches its partition 25.2 ps after its port, and the view adds 138.6 to
177.9 ps inside.

Shift mode
----------

With the core_clk spine alone, global routing inserted 4,439 hold buffers
after the tree step's 3,669, and the cell area grew by 15% over placement
(4,549.7 to 5,248.6 um2).
The flow's constraints leave scan_mode free, so scan_clk is timed at every
flop, as it is in sign-off's shift mode. The top's flops take scan_clk
through the clock muxes and the core_clk tree, nine delay buffers
included, at about 440 ps, while the tree builder had wired the
partitions' scan_clk pins straight from the port. Every path from a
partition output into a top register then missed hold on scan_clk, as in
this group before repair::

  32 scan_clk->scan_clk:u_band4/cfg_rdata->rdata_in/D
  24 scan_clk->scan_clk:u_band4/smp_data->sample_in/D
  24 scan_clk->scan_clk:u_band4/tone_phase->tone_phase_in/D

The partitions' scan_clk pins now get a spine of their own, built by the
same procedure as core_clk's, with a chain at its root that grows until
the partitions' flops meet the top's core_clk flops in shift mode. The
top's acq_clk flops take scan_clk through their own mux, so a chain in
front of that mux's scan_clk input delays them in shift mode alone and
leaves the functional acq_clk tree in its window::

  shift scan_clk partition pins 290.8 to 298.3, insertion inside 126.6 to 184.6, delay buffers 5
  shift scan_clk top core_clk flops 432.6 to 464.3, mean 443.0
  shift scan_clk all nine pieces 417.4 to 482.9, skew 65.5
  shift scan_clk top acq_clk flops 441.4 to 450.9, mean 445.3
  shift scan_clk delay buffers ahead of the acq_clk mux 9

Figures
-------

Timing is that of the final report on extracted parasitics, in the flow's
constraints, setup at SS and hold at FF (scan_clk hold at both corners).

.. list-table::
   :header-rows: 1

   * - figure
     - core_clk spine only
     - with the scan_clk spine
     - and the chain ahead of the acq_clk mux
   * - hold buffers, tree step and global route
     - 3,669 and 4,439
     - 2,702 and 2,698
     - 2,687 and 2,703
   * - cells, cell area (um2)
     - 41,845, 5,248.6
     - 39,687, 5,157.6
     - 39,455, 5,143.6
   * - core_clk setup, hold (ps)
     - 12.9, 23.4
     - 15.2, 15.4
     - 13.8, 14.3
   * - acq_clk setup, hold (ps)
     - 52.0, 13.0
     - 49.5, 12.2
     - 55.9, 11.9
   * - scan_clk hold at SS, FF (ps)
     - -176.3, -96.1
     - -169.9, -97.2
     - -33.9, -27.1
   * - scan_clk endpoints missing hold at SS, FF
     - 7, 7
     - 7, 11
     - 14, 14
   * - global route overflow (tracks)
     - 71
     - not kept
     - 81
   * - detailed route violations
     - 0
     - 0
     - 0

About 950 of the remaining hold buffers sit in front of the SRAMs' write
data pins, which need about 50 ps of hold. The rest pad the links from the
top into the partitions and the scan chains.

In the last layout the router's own estimate put the tightest area at 96%
of what detailed routing can fill, with 81 tracks of overflow left on M6
(see top_route_01), and detailed routing finished with no violation. The
GDS merge took the partition's GDS and left the SRAMs empty, as the
settings allow::

  [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

From the floorplan to the merged GDS the top took 4 min 4 s on 4 threads:
the tree step 1 min, global route 42 s, detailed route 13 s and the merge
22 s.

Open
----

The 14 endpoints are the D pins of the first stages of the two FIFO
pointer synchronizers. Their launching flop sits one clock domain away,
with only an inverter between, so the two trees' local skew decides hold
in shift mode, in one direction for the write pointer and in the other for
the read pointer. Repair cannot pad them without breaking the 120 ps bound
on the Gray pointers. ASAP7's scan flop keeps a hold check on D whatever
scan_en holds, so sign-off's shift mode should time them too. The project's
flat clock and timing checks and sign-off's layout and deck checks were not
run on this layout, and the partition's views will change when its own run
is done.
