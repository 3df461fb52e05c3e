place_04: deep datapaths built apart, scan links out of functional timing
=========================================================================

This run took both levels from synthesis through detailed placement after
two changes. It closed the partition's core_clk at placement and brought
the top to within 15 ps.

Datapaths built apart
---------------------

In place_03 the partition missed core_clk by 302.6 ps at placement, on two
CORDIC iterations in one cycle. Synthesis of the flat partition had already
missed its own layout estimate by 385 ps there, because the chained
iterations came out as ripple adders. We now synthesize the CORDIC
(``brc_cordic``) as a block of its own with its ports kept, and do the same
at the top for ``brc_synth_filter``, ``brc_fusion`` and ``brc_idft8``. The
Makefile sets the list per level, and the flat netlist keeps the RTL's
register names. The partition's synthesis estimate then missed by 11 ps,
on the ``tone_commit`` output port, and placement met the clock.

The cost is in area. The partition went from 17,835 cells and 2,827.7 um2
at synthesis to 19,418 cells and 2,964.7 um2, and the top's own logic from
20,799 to 21,986 cells.

Scan links at the top
---------------------

With the partition fixed, the top missed core_clk by 393.8 ps, all of it on
the links from the top's lockup latches to the partitions' ``scan_in``.
The partition's timing view has setup arcs on ``scan_in`` against its
functional clocks, and the top's case value on ``scan_en`` cannot reach
inside the view, so each link was timed as a half cycle of core_clk. The
constraints now make the partitions' scan inputs and ``scan_out`` false
paths in the functional mode. The layout flow keeps only their setup on the
functional clocks out, so that hold is still repaired.

The worst remaining top path runs from the synchronized reset in the
center to the top's ``algn_go`` register of band 0, which sits in the
channel beside the west end partition, about 205 um away::

  Startpoint: top_rst_n$_DFF_P_
  Endpoint: band_algn_go[0]$_SDFF_PP0_
  ...
    800.96 ^ rebuffer4627/Y (BUFx4f_ASAP7_75t_L)
    819.66 ^ band_algn_go[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                  -15.17   slack (VIOLATED)

Figures
-------

Timing is at SS with derates of 0.95 and 1.05 and ideal clocks, in the
functional mode. The top's placement between the two changes, at -393.8 ps,
is not in the table, because its other figures were not kept.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - place_03
     - place_04
   * - partition
     - core_clk WNS (ps)
     - -302.6
     - 16.5
   * - partition
     - core_clk TNS (ps)
     - -44,506.6
     - 0
   * - top
     - core_clk WNS (ps)
     - -234.4
     - -15.2
   * - top
     - acq_clk WNS (ps)
     - 93.7
     - 89.3
   * - partition, top
     - worst hold at FF (ps)
     - -7.8, -10.6
     - -9.5, -10.4

The placed design in place_04 overfilled both outlines, because they were
sized for the synthesized area. The partition ran at 0.609 against its
0.58, and the center region at 0.650, outside the floorplan check's 0.47
to 0.57. Run place_05 resizes them.

Not run
-------

Clock tree synthesis, routing, sign-off and flat timing were not run. The
register-by-register equivalence of the partition was not rerun on this
placement.
