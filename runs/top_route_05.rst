top_route_05: top hold and global routing at their causes
=========================================================

top_route_04 closed the top with 7,448 hold buffers (18% of its cells),
which took the center region from 51.6% placed to 59.9% routed, and with
17 tracks of M6 overflow at the end of global routing. This run takes both
out at their causes, on the routed partition of route_05.

Hold buffers
------------

The routed repairs of top_route_04 added 3,765 buffers in shift mode and
3,125 in functional mode. The functional repair began with
``RSZ-0033 No hold violations found`` and then padded 3,484 ends that met
hold narrowly. Of the shift repair's, most went on the
lane and configuration inputs, which the shift constraints timed from 0 ps
against scan_clk, on scan links between leaves of the core_clk tree, and,
with the margin of 8 ps that the whole mode took, on paths that met the
2 ps of the other levels.

* Every mode repair pads only ends that miss its margin.
* The hook after the tree repairs setup only, and hold is repaired in the
  sign-off modes, as in the partition.
* Hold repair in the modes may use the kit's delay cells (HB1xp67 to
  HB4xp67), which the platform's list of weak cells bars, so that an input
  padded by 40 ps takes one cell where buffers took three or four.
* Only the paths into the partitions keep 6 ps more than the rest after
  routing, by a hold uncertainty of 14 ps at the partitions' clock pins
  during the repair. Flat timing reads those paths a few picoseconds worse
  than the partition's timing view.
* The chains are stitched again by clock leaf after the tree, latest leaf
  first.

One more step was tried and taken back. Holding the functional inputs for
3 ns after the scan_clk edge in shift mode, as a tester would, brought the
top to 643 hold buffers. A review of the change found that it breaks the
sign-off's port budget for shift mode (``input_delay/shift: [3, 3] ns as
written, min at most 0``, in an early run), and that its reason does not
hold, since at the chip these inputs come from the PHYs, the memory
controller and the host, which shift as well. The inputs are timed from
0 ps again, and their padding is most of what is left.

The old figure of 97.3 ps of skew over the top's own registers was
sign-off's scan_clk skew in shift mode at SS, over all 4,539 sinks of the
top. Its low end was the synchronizers' first stages on their early taps
(340.4 ps), which are deliberate. Its high end was the lockup latches,
each of which the tree builder had put on a leaf buffer of its own (407.8
to 437.8 ps). The flops alone spanned 27.8 ps (core_clk) and 10.3 ps
(acq_clk), and leaf arrival and setup slack were barely related
(correlation 0.17), so no leaf was balanced further. The new latches sit
on their last flop's leaf.

Global routing
--------------

The congestion report of top_route_04 put all the overflow over the SRAMs,
on M6, in the gcells just inside each SRAM's pin edge. Three causes met
there, and each was taken on in turn:

.. list-table::
   :header-rows: 1

   * - change
     - overflow at the end of global routing
   * - top_route_04
     - 14 tracks, 13 on M6 and 1 on M4 (its record gives 17)
   * - SRAM grid pairs 1.6 um clear of both edges
     - 3
   * - and their stacks to M8 held to two rows of cuts
     - 6
   * - composite pins split over the two pairs' channels
     - 7
   * - M6 keeps back 15% of its tracks for pin access, not 25%
     - 2
   * - M6 keeps back 10%
     - 0

A trial with stacks of one row moved the overflow to the pin edge itself
(8 tracks) and was not kept. The two-row stacks were then taken back to
four rows as well, after the review estimated that they raised the drop
through the stacks over each SRAM from about 0.16 to 0.47 ohm, enough to
break the top's 2.0%. With four rows, the pin split and the tenth, global
routing still ends without overflow, and the top's drop is 1.84% in the
release run (signoff_03).

* The SRAM grid's M5 pairs stood every 0.96 um from 0.48 um off each edge,
  and their four-row via stacks to M8 left M6 3 to 6 tracks in a gcell
  there. Read from the routed DEF, 250 nets crossed the west pair's east
  SRAM on M6.
* Most of those nets were that pair's read data on the way to the skid
  stage, since all 256 composite pins stood east of the center. Each half
  of the word now leaves over its own pair's channel.
* The rest are the west bands' configuration read data, which cross the
  SRAMs at the height of the partitions' configuration pins, and scan
  links. M6 holds no pin in the top, so its reserve for pin access was cut
  to a tenth.

The steps do not add up in order, since each one changes the placement.
Detailed routing stayed clean throughout.

Figures
-------

Router figures from each build's final stage, the rest from
``make checks-routed``, on the layout that ``make`` builds from commit
``3e1112d``.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_04
     - top_route_05
   * - hold buffers (cts / grt / route)
     - 558 / 0 / 6,890, 7,448 in all
     - 441 / 283 / 595, 1,319 in all
   * - cells after routing, without taps and fill
     - 41,278
     - 34,582
   * - power at the workload (sign-off, typical, an estimate)
     - 140.5 mW
     - 138.7 mW (signoff_03)
   * - center region utilization, placed / routed
     - 51.6% / 59.9%
     - 51.7% / 54.5%
   * - setup WNS, func SS / FF
     - +3.5 / +62.7 ps
     - +2.3 / +65.0 ps
   * - hold WNS, func SS / FF
     - +29.7 / +8.2 ps
     - +4.3 / +4.2 ps
   * - setup WNS, shift SS / FF
     - +875.9 / +883.0 ps
     - +875.1 / +882.6 ps
   * - hold WNS, shift SS / FF
     - +27.2 / +7.3 ps
     - +20.8 / +3.9 ps
   * - flat timing, worst setup / hold
     - +3.5 / +2.5 ps
     - +2.3 / +1.3 ps
   * - core_clk over the nine pieces, insertion / skew
     - 462.2 / 94.8 ps
     - 464.0 / 77.3 ps
   * - acq_clk, insertion / skew
     - 218.8 / 71.4 ps
     - 209.0 / 73.8 ps
   * - Gray pointer spread, worst
     - 12.4 ps
     - 11.4 ps
   * - strip utilization routed / SLVT
     - 0.617 / 11.6%
     - 0.588 / 12.0%
   * - global-route overflow / router violations
     - 17 tracks / 0
     - 0 / 0

All the checks of ``make checks-routed`` pass, the scan shift through
every chain included (5,501 to 5,510 flops at the top).

Late fixes
----------

A partial sign-off run (``slack``, ``electrical``, ``power``, ``ir``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``) on the layout with
the delay cells failed only ``electrical``: lockup latches added after the
tree had made four leaves drive 25 sinks against the limit of 24. Such a
latch now takes its clock from the net above a full leaf. That move
changed the tree enough that the acq_clk synchronizers' early taps came at
113.5 ps against a latest sink of 208.9 ps, 95.4 ps of skew against 80
(``make checks-routed``). Taps more than 70 ps ahead of the latest sink
now get a delay chain in front. A goal of 60 ps left the Gray pointers
into those synchronizers 1.1 ps short of hold in shift mode, and the next
build left ``comp_ready`` 14.4 ps short of hold in shift mode at FF, since
it was kept out of the shift repair. With the composite pins over the SRAM
pairs it had over 100 ps of setup to spare, so it is repaired like the
other inputs now, which leaves it +2.3 ps of setup at SS.

What is left and what to watch
------------------------------

Of the 1,319 hold buffers, most are the shift repair's padding of the lane
and configuration inputs, which the shift constraints time from 0 ps at
the scan clock, and of the SRAMs' write inputs, which need about 50 ps of
hold. Flat timing is the thinnest figure: +1.3 ps of hold from
``band0_lane_valid`` into its partition's lane register in shift mode at
FF, and +2.3 ps of setup from ``comp_ready`` into the output register at
SS, since the shift repair now pads ``comp_ready`` for its hold without
seeing its functional setup. The whole sign-off run of this layout is recorded in signoff_03.
