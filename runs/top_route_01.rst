top_route_01: clock trees and routing of the top on the placed partition
========================================================================

This run took the top from placement through its clock trees, global and
detailed routing and the final report. The partition's views were those
of the placed partition, whose Liberty view has no insertion inside, so the
balance of the core_clk trees was tried here only in its structure. No GDS
was streamed, since the placed partition has none. The run settled the
clock structure and showed that the global router's overflow count at the
top is no bar to detailed routing.

Clock trees
-----------

With stock settings the tree builder takes core_clk from its mux to every
sink at once, the eight partition pins and the four SRAM write clocks
among the top's flops. On a copy of the partition's views with 200 ps of
insertion typed in, it reported::

  [INFO CTS-0010]  Clock net "core_clk" has 3739 sinks.
  [INFO CTS-0901]  Latency 1.2 - 459.8 ps, skew 458.6 ps, largest slew at a register 175.6 ps, wire 8552 um

We now take the partitions' and SRAMs' clock pins off before the builder
runs, so that it builds only the top's own trees, and build the rest in
the hook behind it. The core_clk spine runs from a root buffer beside the
mux to a buffer in the middle of the strip, then to one buffer in each
half, one for each pair of partitions and a tap in each partition's
channel, all at the height of the partitions' clock pins. Each lane clock
gets one buffer in the south margin, and each SRAM clock pin a buffer of
its own, fed from the net above the nearest leaf of its register tree. A
chain of buffers then grows at the root of the top's core_clk tree until
its flops' mean arrival meets that of the partitions' flops, which is the
pin arrival plus the insertion that the partition's view gives.

The placed views give no insertion, and the top's own tree (about 290 ps
behind the mux, as built) already met the spine, so no chain was added::

  core_clk partition pins 272.6 to 279.9, insertion inside 0.0 to 0.0
  core_clk top flops 275.8 to 307.0, mean 287.5, delay buffers 0
  core_clk all nine pieces 272.6 to 307.0, skew 34.4
  acq_clk flops 189.4 to 203.5, mean 194.6, delay buffers 0

These are late arrivals at the slow corner with the 1.05 derate, after the
tree step. The spine's taps arrive within 7.3 ps of each other. The SRAM
write clocks arrive at 299.5 to 322.4 ps, their read clocks at 213.9 to
218.7 ps, and each lane clock reaches its partition pin 19.5 ps after its
port.

Global route
------------

Global routing ended with overflow on M6 alone::

  M6             1068815        285866           26.75%             2 /  0 / 82
  [INFO GRT-9011] Tightest area (287.3, 76.4) (289.6, 78.7) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

Repair brought it to 54 tracks. Every overflowed edge lies over one of the
four SRAMs, in a row of M8 supply straps. The grid joins each M5 strap to
each M8 strap with a via stack 24 cuts high, and the M6 landing of each
stack (0.12 x 1.57 um) closes the horizontal tracks across it. With M5
straps every 2.88 um, M6 keeps about one track a gcell edge in those rows,
and over the SRAMs M2 to M4 are taken by the SRAMs' own obstructions.
The router's own check on a copy of the routed design said::

  [INFO GRT-9041] The design will route. The tightest area, (287.3, 76.4) (289.6, 78.7) um, asks for 95% of what detailed routing fills with ease; 0% of the die asks for over 100%, and what passes 115% adds up to 0 tracks.

Detailed routing then finished in 12 s with no violation, 324,975 um of
wire, 149,273 um of it on M6.

Two trials were made from the same tree and not kept. A reserve of 0.10
in place of the platform's 0.25 on M6 and M7 left 9 overflowed tracks, but
the tightest area rose to 117% of what detailed routing can fill, since
the router then packed more wire into the same tracks. Via stacks of at
most four rows (``add_pdn_connect -max_rows 4``, with cut pitches of
0.078 um from M5 to M8 and 0.114 um from M8 to M9) left 15 tracks and a
tightest area of 92%. That is a change of the grid, which is built at the
floorplan, and was not made. Note that the grid sets no cut pitch on its
connections above M5, where ASAP7's DRC deck is known to want 0.078 um
(V6 spacing) and 0.114 um (M8 to M9). The deck was not run here.

Figures
-------

Timing is in the functional paths of the flow's constraints, setup at SS
and hold at FF, with derates of 0.95 and 1.05. The worst hold at every
stage is on scan_clk (see below).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup, hold (ps)
     - acq_clk setup, hold (ps)
     - scan_clk hold (ps)
     - overflow (tracks)
     - cell area (um2)
     - time (s)
   * - placement
     - 4.0, ideal clocks
     - 76.7, ideal clocks
     - not timed
     - not run
     - 4,588.0
     -
   * - clock tree
     - 13.9, 10.4
     - 50.1, 10.0
     - -15.7
     - not run
     - 4,521.9
     - 69
   * - global route
     - 11.4, 20.0
     - 36.8, 16.2
     - -20.1
     - 54
     - 4,897.5
     - 61
   * - detailed route and final report
     - 14.2, 12.6
     - 51.9, 16.2
     - -18.8
     - 0 violations
     - 4,897.5
     - 14 and 13

The final report's figures rest on the extracted parasitics. The clock tree
step inserted 1,056 hold buffers and global routing 1,718.

Open
----

The 14 endpoints that miss hold on scan_clk are the D pins of the first
stages of both FIFO pointer synchronizers, seven bits each, by up to
18.8 ps at either corner in the final report. The flow's constraints
leave scan_en free, so these crossings are timed on scan_clk, and the
flops on both ends take it through trees of different insertion (core_clk
and acq_clk). Repair cannot pad them without breaking the 120 ps bound on
the Gray pointer. The final report's drop analysis gave 78% on both rails
with its default sources, a figure we do not take as a measurement. Sign-off
was not run on this layout.
