route_01: first routed partition
================================

This run took the partition from its placed database through the clock
tree, global and detailed routing, filler cells, the final report, the GDS
merge and the timing views, with the flow's own repair only. The tree was
built from SLVT buffers on M4 and M5, with clock wires estimated as M5. It
showed that the flow's repair never sees the sign-off modes, and that the
input registers have only a few picoseconds between setup and hold.

Sign-off's ``slack``, ``electrical``, ``clocks`` and ``sdc`` checks on the
routed DEF::

  fail setup/func/SS: -0.20097 ns (at least 0), scan_in[6] to u_elastic_buf.g_entry[16].stored_data[15]$_DFF_P_/SI; 8 of 9929 endpoints miss
  fail output_setup/func/SS: -0.4987 ns (at least 0), scan_lockup_2/Q to scan_out[2]; 7 of 94 endpoints miss
  fail hold/func/FF: -0.017332 ns (at least 0), lo_phase[15] to lo_phase_in[15]$_DFF_P_/D; 60 of 9910 endpoints miss
  fail hold/shift/FF: -0.030009 ns (at least 0), lane_data[23] to u_lane_rx.wr_data[23]$_DFF_P_/D; 115 of 9929 endpoints miss
  fail port_buffers: 3 ports meet logic with no buffer or pad between: core_clk, rx_clk, scan_clk
  PASS  clocks       13 of 13 items passed

Hold
----

The flow's constraints leave ``scan_mode`` and ``scan_en`` free, so repair
sees every conditional arc of the OA222 clock muxes at once. Through the
mux alone the early and late edges of core_clk then differ by about 24 ps
at SS. Under those constraints core_clk ended with 5.8 ps of setup slack at
SS and a hold miss of 27.1 ps at FF, at the input registers, and repair
left them, since it cannot give hold what setup does not have. In the functional mode the
muxes are held, the spread is smaller, and the same registers missed hold
by 12 to 17 ps. While shifting, the data ports are timed against the mean
scan_clk arrival over both trees, and the rx tree sits about 29 ps later
than the core tree's reference register at FF, so the lane inputs missed
hold by 30 ps. The flow never saw either.

An input counts from the mean clock arrival with a hold bound of 0. The
derates spread the reference register's early and late edges, and the
capturing register's, by 30 to 40 ps at SS and 15 to 25 ps at FF, with no
common path credit between the two. A delay cell costs about twice as much
at SS as it buys at FF, so an input register at the mean clock arrival has
almost no room between the two.

Fixes for route_02: repair in each sign-off mode in sessions of their own,
early clock taps for the input registers, sized clock gates, and a repair on
the extracted, routed layout.

Other items
-----------

The clock ports drove the clock muxes directly. Each now gets a buffer
beside its pin before the tree is built.

The scan port misses come from the constraints and the scan structure, and
the layout cannot mend them. ``scan_out[0]`` to ``scan_out[4]`` are driven
by lockup latches that open on the falling edge of core_clk, while the
functional constraints give them the core output budget of 732.2 ps from
the mean clock arrival. ``scan_in[6]`` and ``scan_in[7]`` start chains on
elastic buffer flops in the rx domain, so the path is a crossing bounded
at 888.9 ps of data delay that already holds the 732.2 ps input delay.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core_clk insertion, mean at SS
     - 156 ps
   * - clock skew, all registers, SS
     - 26 ps
   * - port register skew from the mean
     - 13 ps
   * - global route overflow
     - 0
   * - router violations, antenna violations
     - 0, 0
   * - cell area
     - 3,678.5 um2

The flow took 2 min 41 s from placement to the views on 4 threads. DRC,
LVS, IR drop and the rest of sign-off were not run.
