top_route_03: sign-off's timing on the routed top, and the fixes
================================================================

Sign-off's timing checks (``--only slack,clocks,electrical``) were run on
the merged layout of top_route_02, on the same routed partition views
copied beside the build. They failed in ways that the flow's own reports
did not show, and this run fixed the layout's share of them. The figures
rest on those copied views and are estimates.

What sign-off found
-------------------

::

  FAIL  electrical   18 of 19 items passed, 337 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: acq_clk, core_clk
  FAIL  slack        31 of 42 items passed, 338 s
          fail hold/func/SS: -0.052941 ns (at least 0), u_band4/smp_data[14] to sample_in[110]$_DFF_P_/D; 116 of 10208 endpoints miss, by 3.173 ns in all
          fail hold/shift/FF: -0.045444 ns (at least 0), cfg_in_data[26] to u_cfg_port.in_word[26]$_DFF_P_/D; 576 of 10291 endpoints miss, by 8.815 ns in all
  FAIL  clocks       11 of 13 items passed, 1335 s
          fail slew/func/TT: 61.505 ps (at most 60), band_core_rst_n[6]$_DFF_P_/CLK; 2 of 4539 pins over

The functional hold misses came from the spine. Sign-off's path showed the
eight partition pins at 135 ps where the flow had them at 270 ps, with
about 2 fF on nets that carry over 100 um of M6, and its timer had warned::

  [WARNING STA-1652] .../parasitics/SS.spef line 149754, pin core_clk_spine_root:18 not found.

Each spine buffer and its output net had the same name, so the SPEF reader
took the net's nodes (``core_clk_spine_root:18``) for pins of the buffer
and dropped the net's parasitics. The nets now end in ``_net``. The clock
taps that the top shares with the partition (below) also name their nets
apart from their buffers.

The clock ports went straight into the clock muxes. The hook that runs
before the tree now sources the partition's, which puts a buffer on every
clock port and sizes up the clock gates. The port buffers of the lane
clocks are the one buffer that each lane clock gets at the top, so our own
lane buffers were removed. The tree builder aimed its leaves at 75 ps of
slew at the slow corner by itself. It now aims at 60 ps.

The shift-mode misses are input ports, timed against scan_clk from 0 ps in
that mode, and the Gray pointers' synchronizers. The flow's constraints
time the inputs against their functional clocks, so its repair never saw
these. The top now runs the partition's repair in each sign-off mode,
shift then functional, after the tree and after detailed routing. The
synchronizers' first stages go on early clock taps, as in the partition,
after the functional balance, so that the acq_clk window is set without
them.

Trials
------

Five settings of the early taps, the leaves' slew and the inputs that the
shift repair leaves alone were tried in turn, each from the tree step to
the merged GDS (4 to 5 min). Timing is the final report's, in the flow's
constraints.

.. list-table::
   :header-rows: 1

   * - early taps on, inputs kept from shift repair
     - core_clk setup (ps)
     - acq_clk setup (ps)
     - scan_clk hold at FF (ps)
     - cell area (um2)
   * - input registers and synchronizers, configuration inputs
     - -28.4
     - -3.7
     - 4.7
     - 5,569.8
   * - synchronizers, configuration inputs (``comp_ready`` padded by 115 ps)
     - 20.2
     - -11.8
     - 3.8
     - 5,562.5
   * - synchronizers, all functional inputs
     - 15.2
     - 9.2
     - 4.1
     - 5,309.9
   * - as above, leaves aimed at 60 ps of slew
     - 5.2
     - -0.5
     - -2.3
     - 5,328.5
   * - synchronizers after the functional balance, control inputs
     - 23.6
     - -0.2
     - -2.7
     - 5,530.6

Early taps on the input registers cost setup on configuration inputs that
pass several gates, and a padded ``comp_ready`` cost the composite output
registers. Sign-off on the fourth row's layout gave::

  PASS  electrical   19 of 19 items passed, 318 s
  FAIL  slack        35 of 42 items passed, 319 s
          fail setup/func/SS: -0.43267 ns (at least 0), scan_in[7] to u_out_fifo.g_skid[1].entry_data[118]$_DFF_P_/SI; 4 of 10300 endpoints miss, by 0.5332 ns in all
          fail output_setup/func/SS: -0.1221 ns (at least 0), u_band7/scan_out[2] to scan_out[2]; 8 of 299 endpoints miss, by 0.6179 ns in all
          fail hold/shift/FF: -0.063735 ns (at least 0), band2_lane_data[23] to u_band2/lane_data[23]; 424 of 10291 endpoints miss, by 23.63 ns in all
  PASS  clocks       13 of 13 items passed, 1238 s

The functional hold misses are gone. The lane and configuration data
inputs have room for the shift mode's hold cells (the lanes have about
1 ns of setup to spare), so the last row keeps only ``comp_ready``,
``cfg_in_valid`` and ``cfg_out_ready`` from the shift repair. It also moves
the taps behind the functional balance, because in the fourth row the
early synchronizer flops had pulled acq_clk's earliest arrival below
150 ps, and the balance then delayed the whole acq_clk tree by a buffer,
which cost the composite outputs 0.5 ps.

Sign-off on the last row's layout (``--only slack,electrical``, 5 min
11 s) left only the scan ports' functional budgets::

  PASS  electrical   19 of 19 items passed, 308 s
  FAIL  slack        38 of 42 items passed, 309 s
          fail setup/func/SS: -0.39453 ns (at least 0), scan_in[7] to u_out_fifo.g_skid[1].entry_data[118]$_DFF_P_/SI; 2 of 10300 endpoints miss, by 0.4052 ns in all
          fail output_setup/func/SS: -0.11983 ns (at least 0), u_band7/scan_out[7] to scan_out[7]; 8 of 299 endpoints miss, by 0.6207 ns in all
  figures: period_ns=0.88889 setup_slack_ns=-0.39453 hold_slack_ns=0.003367

Hold is met in both modes at all three corners, by 3.4 ps at least. The
clocks check was not run again on this layout, whose tree settings are
those of the fourth row.

The scripts as they now stand gave the same layout, figure for figure,
and the same sign-off lines in a repeat of the last row. That run took
4 min 52 s from the floorplan to the merged GDS on 4 threads: the tree
step with both mode repairs 1 min 43 s, global route 42 s, detailed route
with both mode repairs and fill 48 s, and the final report with the GDS
merge 39 s.

Clock figures of the last layout, as late arrivals at the slow corner on
its extracted wires (the partitions' flops taken as pin arrival plus the
insertion that their view gives, 123.5 to 177.8 ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - core_clk at the eight partition pins
     - 256.2 to 262.5
   * - core_clk at the partitions' flops
     - 379.7 to 440.3
   * - core_clk at the top's flops (mean 425.6)
     - 375.9 to 436.4
   * - core_clk at the SRAMs' write clocks
     - 450.1 to 452.0
   * - acq_clk at the top's flops (mean 190.3)
     - 125.8 to 197.9
   * - acq_clk at the SRAMs' read clocks
     - 206.3 to 210.5

So core_clk reaches at most 452.0 ps and spreads 76.1 ps over all its
sinks. The earliest flops of both clocks are the synchronizers' first
stages on their early taps, and without them core_clk would spread about
72 ps and acq_clk would start at 177.4 ps.

Open
----

The functional setup of ``scan_in[7]`` cannot be met by any layout. Its
input delay of 445 ps counts from the mean core_clk arrival at the port
registers, 422 ps here, and the first flop of chain 7 is on acq_clk, so
the crossing bound of 800 ps is passed before the data leaves the port.
The shift repair's hold cells on that input make the miss about 400 ps
instead of at least 80 ps. ``scan_out`` in functional mode misses by up to 122 ps
from the east end partition to the north edge. Both follow from the
functional budgets that the sign-off configuration gives the scan ports,
and are left to the constraints. The flow's own constraints still show
seven read-pointer synchronizer inputs short of hold on scan_clk by up to
2.7 ps at FF, and two composite outputs short of setup by 0.2 ps, which
sign-off's modes do not see. Sign-off's layout, deck, power and logic
checks were not run, nor the project's flat clock and timing checks.
