route_02: repair in the sign-off modes
======================================

This run adds the fixes that route_01 called for. Hold now passes in both
modes at every corner. The only misses left are the scan ports in the
functional mode, which the layout cannot mend, and route_03 takes up the
constraints that bound them.

Changes
-------

Clock ports
  Each clock port drives a BUFx12f beside its pin, placed before the tree
  is built.

Clock gates
  The 63 clock gates are sized from ICGx1 to ICGx4 (SLVT) before the tree,
  since the flow bars them from repair. The gated branches are the deepest
  ones and set the insertion of the whole tree.

Early taps
  The 108 registers that take a core or lane input straight in, and the 16
  first stages of the synchronizers, are moved one buffer level up the tree
  onto 11 taps of their own. They arrive up to 31 ps ahead of the mean at SS.

Repair in the sign-off modes
  After the flow's own repair, each mode is read in a session of its own
  and repaired, first on the tree's estimates and again on the routed,
  extracted layout with the touched nets routed anew. Shift mode repairs
  hold first and keeps off the core inputs and the synchronizers' inputs,
  whose functional bounds it cannot see. Functional mode then repairs setup
  and hold, and on the routed layout it also sizes the input buffers of the
  core inputs, which repair otherwise leaves alone.

Trials
------

The input registers decided most of this. Their window (setup at SS, hold
at FF) was read on the routed, extracted layout in both modes after each
change. Every row also has the repair in both modes on the tree's
estimates. The figures are the router's own timing, which read hold about
3 ps lower than sign-off in route_01.

.. list-table::
   :header-rows: 1

   * - layout
     - input setup, SS (ps)
     - input hold, FF, func / shift (ps)
   * - mode repair, no taps
     - 16.5
     - -12.3 / -13.1
   * - taps of 20 registers on BUFx8
     - -0.9
     - -0.1 / -1.1
   * - taps of 12 registers on BUFx12f
     - 9.7
     - -5.1 / -5.0
   * - and clock gates sized up
     - 8.4
     - -3.0 / -3.7
   * - and repair on the routed layout
     - -7.0
     - 0.8 / 0.2
   * - and input buffers sized (this run)
     - 0.1
     - 3.3 / 2.6

Each tap is fed over a long wire from the buffer level above, and a wire
delays the clock about as much at FF as at SS, where a gate delays it about
half as much at FF. The taps therefore bought less hold than setup. When
the shift mode repaired the routed layout on its own, it padded the core
inputs and left their functional setup at -48.5 ps, so the core inputs are
kept out of it. The core_rst_n buffer, which drives five reset registers,
then ended as a BUFx2 whose slew added 12 ps of setup time there, and
repair would not resize it. Sizing the input buffers on the extracted
layout mended that. A Gray pointer bit padded for shift hold missed its
functional bound of 120 ps by 3.2 ps, so the synchronizers' inputs are kept
out of the shift repair too. Their first stages on the early taps meet
shift hold by 10.6 ps or more without padding.

Sign-off
--------

The whole sign-off run on the routed database::

  SIGNOFF FAIL brc_band (not signed off): 25 passed; failed: slack, record
  FAIL  slack        30 of 36 items passed
        fail setup/func/SS: -0.17672 ns (at least 0), scan_in[6] to u_elastic_buf.g_entry[16].stored_data[15]$_DFF_P_/SI; 7 of 9929 endpoints miss, by 0.346 ns in all
        fail output_setup/func/SS: -0.43052 ns (at least 0), scan_lockup_4/Q to scan_out[4]; 5 of 94 endpoints miss, by 2.069 ns in all
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for brc_band: run once with --record, and commit it

The same two slack items fail at TT and FF. All twelve misses at SS are
scan ports in the functional mode. Five are ``scan_out[0]`` to
``scan_out[4]``, each driven by a lockup latch that opens on the falling
edge of core_clk, against the core output budget of 732.2 ps from the mean
clock arrival (-0.399 to -0.431 ns). Two are ``scan_in[6]`` and
``scan_in[7]``, whose chains start on elastic buffer flops in the rx domain,
so the path is a crossing bounded at 888.9 ps of data delay that already
holds the 732.2 ps input delay (-0.177 and -0.156 ns). The other five are
``scan_in[0]`` to ``scan_in[5]`` into their chains' first flops, by 0.4 to
6.8 ps. These need a change of the functional constraints for the scan
ports or of the chains' ends, not of the layout. No run was recorded with
``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - route_01
     - route_02
   * - setup, func, SS
     - -498.7 ps
     - -430.5 ps, scan ports only
   * - hold, func, FF
     - -17.3 ps
     - 5.3 ps
   * - hold, shift, FF
     - -30.0 ps
     - 3.6 ps
   * - setup, shift, SS
     - 496.4 ps
     - 548.6 ps
   * - core_clk insertion, mean at SS, FF
     - 156, 99 ps
     - 169, 109 ps
   * - rx_clk insertion, mean at SS
     - 168 ps
     - 175 ps
   * - clock skew, all registers
     - 26 ps
     - 54 ps, the early taps included
   * - port register skew from the mean
     - 13 ps
     - 31 ps (bar 44.4 ps)
   * - clock slew at the registers, TT
     - 33 ps
     - 31 ps
   * - port buffers on the clock ports
     - missing
     - passed
   * - cells, cell area
     - 23,918, 3,678.5 um2
     - 24,447, 3,744.3 um2
   * - router violations, DRC markers beyond stock blocks
     - 0, not run
     - 0, 0
   * - static IR drop, power
     - not run
     - 0.16% (1.1 mV), 9.84 mW

The DRC deck ran on 36 of the die's 70 windows and found 17,181 markers in
the nine rules that stock blocks break too. Global routing ended with no
overflow. The layout has 2,288 hold buffers (9% of the cells), most from
the flow's repair of the scan links under the flow's constraints, where
every arc of the clock muxes counts. SLVT cells are 11.0% of the total.

Run times
---------

On 4 threads, from the placed database: clock tree with both mode repairs
68 s, global route 25 s, detailed route with both routed repairs 36 s, fill,
final report and GDS 22 s, views and mode timing 56 s. Placement from
synthesis took 67 s before that. Sign-off's slack, electrical, clocks and
sdc checks took 7 min 14 s, and the whole run 23 min.
