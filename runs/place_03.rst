place_03: complete RTL at placement
===================================

This is the first run on the complete RTL of both levels, from synthesis
through detailed placement, with the partition's views written from its
placed database. It gives the cell counts, derives the floorplan sizes and
judges timing at placement. Run place_02, on an earlier state of the same
RTL, found the same paths and is in the table only.

Cell counts
-----------

Counts are of standard cells, without tap cells, from the synthesis summary
and from the placed DEF.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - registers
     - cell area (um2)
     - with scan flops (um2)
     - placed cells
   * - partition, each
     - 17,835
     - 4,939
     - 2,827.7
     - 3,187.6
     - 20,307
   * - top, own
     - 20,799
     - 4,499
     - 3,048.3
     - 3,376.0
     - 31,101
   * - all (8 partitions and the top)
     - 163,479
     - 44,011
     -
     -
     - 193,557

The top also holds four SRAMs. Placement added 1,058 tap cells to each
partition and 7,690 to the top, most of them end caps of the short rows in
the channels.

Floorplan sizes
---------------

Each flop is counted at the area of the scan flop that replaces it. The
partition needs 3,187.6 / 0.58 = 5,495.8 um2. The center region needs the
top's 3,376.0 um2 and four SRAMs of 229.3 um2 (their Liberty area) at 52%,
8,256 um2. The strip height h satisfies 6 h^2 = 8 x 5,495.8 + 8,256, so
h = 93.3 um, which rounds up to 95.04 um on the 2.16 um grid.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - from
   * - partition
     - 58.104 x 95.040
     - 5,495.8 / 95.04 rounded up to 0.216 more than a multiple of 0.432
   * - center region
     - 87.264 x 95.040
     - 8,292.9 / 95.04 (SRAMs at their LEF area), rounded up to 0.432
   * - channels
     - 2.16 wide, eight of them
     -
   * - margins
     - 2.16 south, 1.08 north, 0.864 at each end
     -
   * - die
     - 571.104 x 98.280
     - aspect 5.81, below 6 because the height was rounded up

Placed timing
-------------

Timing is at SS with derates of 0.95 and 1.05, the constraints' uncertainty
and ideal clocks, in the functional mode (``scan_mode`` and ``scan_en`` at
0). Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - partition
     - core_clk
     - -302.6
     - -44,506.6
     - 461
   * - partition
     - rx_clk, scan_clk
     - 755.6, 541.6
     - 0
     - 0
   * - top
     - core_clk
     - -234.4
     - -912.7
     - 12
   * - top
     - acq_clk
     - 93.7
     - 0
     - 0
   * - top
     - band0_rx_clk to band7_rx_clk, scan_clk
     - 862.5 or more, 105.3
     - 0
     - 0

Paths that miss by more than 5% of the period (44 ps) in the partition,
grouped by start and end register, 281 endpoints in 36 groups, the worst
first::

  166 endpoints  -302.6  u_tone_disc.u_cordic.g_stage -> u_tone_disc.u_cordic.g_stage
   22 endpoints  -265.0  u_tone_disc.sum_q -> u_tone_disc.u_cordic.g_stage
    5 endpoints  -196.7  u_tone_disc.mix3_q -> u_tone_disc.sum_q
    5 endpoints  -178.6  u_tone_disc.window_count -> u_tone_disc.nco_phase
    4 endpoints  -170.4  u_derotator.gain_use -> u_derotator.scaled_sin_high
    7 endpoints  -170.2  u_tone_disc.u_cordic.g_stage -> u_tone_disc.unwrapped
    5 endpoints  -169.6  u_tone_disc.sum_i -> u_tone_disc.sum_i
    4 endpoints  -143.7  u_derotator.gain_use -> u_derotator.scaled_cos_high
    3 endpoints  -140.4  u_derotator.g_align -> u_derotator.term_i_re_high
    3 endpoints  -132.4  u_tone_disc.mix2_qs_low -> u_tone_disc.mix3_i

The worst path runs from ``u_tone_disc.u_cordic.g_stage[0].g_vector.x_q[2]``
to ``g_stage[1].g_vector.z_q[18]`` through 44 cells, 27 of them full adders
and majority gates, and arrives at 1,115.9 ps against 813.3 ps required.
That is two CORDIC iterations in one cycle, each a 21-bit addition whose
direction the one before decides. The CORDIC, the window sum, the mixer
products, the NCO and the derotator's gain and coefficient products need
more pipeline stages or a shorter carry, which is an RTL change. Synthesis
saw the same path (its layout estimate missed the clock of 889 ps by
371 ps), and where one path misses so far it relaxes the whole clock, so
the other paths may shrink once this one is fixed.

At the top, every path that misses is a scan link from the top's lockup
latch to ``u_band0/scan_in``::

  -234.4  scan_lockup_0/Q -> u_band0/scan_in
  -195.7  scan_lockup_1/Q -> u_band0/scan_in
  -168.3  scan_lockup_4/Q -> u_band0/scan_in

The partition's timing view has setup arcs on ``scan_in`` against core_clk,
because its constraints leave ``scan_en`` free, and a case value on the
top's ``scan_en`` cannot reach inside the view. These links are real only in
the shift mode, at 10 ns. The view or the top's constraints have to say so.
In run place_02 such links also failed against ``band0_rx_clk`` (-501.4 ps).
Repair buffered them in both runs, which is part of the top's growth below.

Utilization after placement
---------------------------

.. list-table::
   :header-rows: 1

   * - level
     - cell area at synthesis, with scan (um2)
     - placed cell area (um2)
     - growth
     - placed utilization
   * - partition
     - 3,187.6
     - 3,399.0
     - 6.6%
     - 61.6%
   * - top
     - 3,376.0
     - 4,553.8
     - 34.9%
     - 66.2%, counting SRAMs and every top cell over the center region

The outlines hold the targets at the synthesized area. Repair then adds the
port buffers, the ``scan_en`` tree, the lockup latches and, at the top,
buffers on the long wires to the partitions, so the placed figures are
higher. Whether the outlines should carry an allowance for that is open.

Scan chains
-----------

The partition has eight chains of 617 or 618 flops and the top eight
segments of 561 or 562 flops, each ending in a lockup latch. One chain at
each level crosses from one clock domain to the other inside the chain, with
no lockup latch at that point.

Equivalence
-----------

``make ci-equivalence`` ended with exit code 2, no answer, because a port
or register pin rested on a register that had no partner in the RTL.

Synthesis removed 30 register bits of the partition that nothing reads
(``removed_registers.txt``): 14 of ``u_tone_disc.u_cordic.g_stage[6].g_vector.x_q``
and 8 each of ``u_derotator.scaled_sin_low`` and ``scaled_cos_low``. The top
has 4 such bits in ``u_fusion.product_high``. The checker pairs registers one
to one and finds no partner for them. The same job run by hand with the
registers left free, not paired one to one, proved the two equal (exit code
0, with ``scan_en`` held at 0).

So the stitched, placed netlist computes what the RTL does, but the CI
target stays at the stricter pairing and fails until the RTL drops those
bits.

Run times
---------

On 4 threads, ``make all pictures`` took 2 min 14 s from synthesis of both
levels to the top's placement and the pictures. ``make ci-place`` took
53 s once global placement was built, and ``make ci-equivalence`` 2 min 6 s.

Not run
-------

Clock tree synthesis, routing, DRC, IR drop, sign-off (neither the whole
run nor ``--early``), flat timing across the levels and a scan shift
simulation were not run. The partition's views come from its placed
database with ideal clocks.
