layout_06: release 1.4 laid out, partition at 58% and core_clk skew at SS with OCV
===================================================================================

Release 1.4 lays both levels out from the mended RTL of faults_01. Two of
the project's checks had judged requirements more loosely than they are
written, and this run had to meet them: the partition's utilization within
one point of 58% (the floorplan check allowed four points below it, and
the partition placed at 56.5%), and ``core_clk`` skew at SS with OCV, the
latest sink's late arrival against the earliest sink's early arrival with
the common path credited (the clock check took the spread of late
arrivals, 94.8 ps, which reads 133.8 ps the new way on the build of
release 1.3's flow). The open items of release 1.3 (flat hold in
``shift`` at -0.9 ps, the top at 52.2% placed) went into the same run.
Each build ran with four threads; a whole build of both levels took about
5 minutes by the machine's clock, one of the top alone about 3.

Outline
-------

A trial placement of the folded RTL at a width of 59.832 um (three steps
of the 0.432 um grid less than 61.128 um) gave 58.1%, and the center
region 52.7%, so the center region gained 1.728 um. The specification's
Die size section derives the outline from the placed figures below. The
die is 606.96 x 102.6 um (62,274.1 um2, 5.9 to 1) against the locked
limit of 63,161 um2.

.. list-table::
   :header-rows: 1

   * - level
     - before (release 1.3)
     - after (release 1.4)
   * - partition outline, placed utilization
     - 61.128 x 99.360 um, 56.5%
     - 59.832 x 99.360 um, 57.8%
   * - center region, placed utilization
     - 107.568 x 99.360 um, 52.2%
     - 109.296 x 99.360 um, 51.2%
   * - routed utilization
     - 57.6%, 54.4% (release 1.2)
     - 59.7%, 54.2%

Clock trees
-----------

A first analysis on the build of release 1.3's flow found the earliest
``core_clk`` sinks at the top's tapped synchronizer stages (295.6 ps
early) and the latest behind the derotator's flag gate in a partition
(442.5 ps late), with only the top's clock mux in common (13.1 ps of
credit). Trials after the tree on the new outline, with estimated
parasitics, led to four changes before the first layout:

* The top's own tree hangs on the spine's center buffer, so every pair of
  sinks shares the path to the center (credit 21.9 ps).
* The top's delay chain aims at the partitions' longest clock tree path
  less 5 ps, not at the midpoint of the shortest and longest, and its last
  buffer is sized to land near the goal.
* The SRAM clock buffers are fed one level higher.
* A lockup latch that the scan reorder hangs on a full leaf or gate moves
  to the nearest leaf of its domain with room.

A bound on the partition's tree (``-max_skew`` 30 ps) was tried and made
the partition worse (75.0 ps against 48.2 ps between late arrivals), so
it is not used.

Three layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - figure
     - layout 1 (``3b1468f``)
     - layout 2 (``9ee810d``)
     - layout 3 (``77bcfa8``)
   * - top hold, sign-off's slack check
     - -26.9 ps, ``comp_ready`` into ``u_out_fifo.ready_q``, shift, SS
     - +0.2 ps
     - +2.0 ps
   * - flat hold (own check)
     - -33.7 ps, the same path
     - -1.2 ps, ``write_gray[6]`` into its acq_clk synchronizer, shift, FF
     - +4.2 ps
   * - flat setup
     - +12.0 ps
     - +12.9 ps
     - +12.5 ps
   * - core_clk skew at SS with OCV
     - 108.1 ps
     - 105.9 ps
     - 95.6 ps
   * - earliest core_clk sink
     - the top's ``u_read_gray_sync.stage1[1]``, 315.7 ps early
     - the same, 316.2 ps
     - a partition's ``u_sync_wr_gray.stage1[3]``, 330.0 ps

Layout 1. While shifting, the acq_clk flops took ``scan_clk`` 100 ps after
the reference that the input budgets count from (the early arrival of the
register nearest the top's mean), and ``comp_ready`` missed hold into
``ready_q`` and ``out_valid``. The shift repair had padded ``comp_ready``
at its port, on the stem that also enables the 256 output registers, and
the repair session read the same path at -28.8 ps on the final database.
The scan_clk chain ahead of the acq_clk mux had been set 12 ps after the
core_clk flops' mean in the tree trials, for the read pointer's hold.
Fixes: that chain aims at the mean again, where the read pointer kept
26 ps of hold at FF and the write pointer missed; a scripted ECO after
both route repairs (``flow/hold_eco.tcl``) pads each endpoint still under
4 ps of shift hold in front of its data pin alone (on the trial database
it gave ``ready_q`` two delay cells); and a rule gives the core_clk taps a
delay chain, as the acq_clk taps have.

Layout 2. Hold at sign-off passed, flat hold missed by 1.2 ps on the write
pointer into its acq_clk synchronizers, whose paths the repair keeps for
their 120 ps bound, and the read pointer the other way kept 21.9 ps. The
tap rule did not act: at the tree's estimates the core_clk taps sit 56 ps
ahead of the partitions' bulk, against the 95 ps lead that the rule asked
for, while routed they run 128 ps ahead. Fixes: the acq_clk chain aims
10 ps ahead of the core_clk flops' mean, and the tap rule's lead is 40 ps,
which gives the taps one buffer.

Layout 3 passed every check of the project and sign-off's slack,
electrical and clock checks. The ECO padded three SRAM read-data
registers, and none of the fixes of layout 1's hold miss was needed at
``ready_q`` after the repairs.

The repair into the partitions while shifting was raised from 14 to
16 ps at their ``scan_clk`` pins and to 20 ps at the 40 registers behind
``cfg_in_data``, ``comp_ready`` and ``scan_in``, against release 1.3's
flat miss at ``cfg_in_data[0]``. The shift repair of the routed top put in
496 hold buffers in layout 1.

Figures of layout 3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, hold (sign-off's slack check)
     - +5.0 ps, +5.8 ps
     - +13.2 ps, +2.0 ps
   * - cell area (sign-off)
     - 3,519.4 um2
     - 4,713.2 um2
   * - cells placed, routed
     - 21,130, 21,819
     - 31,630, 34,952 (without the 12 macros)
   * - rx_clk, acq_clk skew at SS with OCV
     - 53.2 ps (worst pair 56.9)
     - 60.3 ps
   * - Gray spread, SLVT share
     - 9.6 ps, 10.8% over the strip
     -

Not run
-------

The flow's own equivalence proof ran on the placed partition only (in
CI); sign-off's equivalence check covers both routed levels. The layouts
1 and 2 were not signed off whole.
