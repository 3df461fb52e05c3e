route_03: scan ports bounded as asynchronous ports
==================================================

The functional constraints now bound ``scan_in`` and ``scan_out`` at
888.888 ps of data delay with no hold relation, in place of the core port
budget that route_02 missed on them. Since every constraint file is an
input of synthesis, the partition was built again from synthesis with the
flow of route_02 unchanged, and the repairs in the functional mode now see
the new bounds.

The whole sign-off run::

  SIGNOFF FAIL brc_band (not signed off): 26 passed; failed: record
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for brc_band: run once with --record, and commit it

Every timing check passes. No run was recorded with ``--record``, so the
``record`` check has nothing to compare with.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - 4.2 ps
     - 41.1 ps
     - 59.4 ps
   * - hold, func
     - 19.3 ps
     - 13.3 ps
     - 4.9 ps
   * - setup, shift
     - 473.8 ps
     - 549.2 ps
     - 591.0 ps
   * - hold, shift
     - 15.4 ps
     - 10.3 ps
     - 3.6 ps
   * - core_clk insertion, mean
     - 169.5 ps
     - 129.8 ps
     - 108.8 ps
   * - rx_clk insertion, mean
     - 174.5 ps
     - 134.9 ps
     - 114.0 ps

Clock skew over all registers is 53.6 ps, the early taps included, and the
port registers lie within 31.4 ps of the mean (bar 44.4 ps). The layout
holds 24,395 cells in 3,739.0 um2 (62.1% of the core with the taps), 11.2%
of them SLVT and 2,256 of them hold buffers. Global routing ended with no
overflow, and the router and the DRC deck found no violation beyond the
17,117 markers in the nine rules that stock blocks break too, on 36 of the
die's 70 windows. Static IR drop is 0.18% (1.2 mV) at 9.84 mW.

The slack left at the input registers is small: 4.2 ps of setup at SS and
3.6 ps of hold at FF. Flat timing of the strip, which was not run, may read
hold inside a partition a few picoseconds lower than the partition alone.

From synthesis to the views took 3 min 56 s on 4 threads, sign-off's
slack, electrical, clocks and sdc checks 6 min 33 s, and the whole run
23 min 25 s.
