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

Recorded sign-off
-----------------

A whole run with ``--record`` wrote runs/signoff.csv; its record check failed
only on its own pending row. With the row removed, the next whole run on the
same layout (commit ``5ae1ffc``) gave this, in 24 minutes on four threads::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   macros       the layout holds no macro
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 29 s
  PASS  design       14 of 14 items passed, 58 s
  PASS  size         2 of 2 items passed, 61 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  grid         7 of 7 items passed, 153 s
  PASS  lvs          7 of 7 items passed, 177 s
  PASS  equiv        5 of 5 items passed, 246 s
  PASS  crossings    6 of 6 items passed, 282 s
  PASS  routing      6 of 6 items passed, 462 s
  PASS  parasitics   3 of 3 items passed, 564 s
  PASS  electrical   19 of 19 items passed, 564 s
  PASS  slack        36 of 36 items passed, 565 s
  PASS  corners      11 of 11 items passed, 565 s
  PASS  rtl          6 of 6 items passed, 816 s
  PASS  bench        17 of 17 items passed, 897 s
  PASS  power        5 of 5 items passed, 945 s
  PASS  coverage     3 of 3 items passed, 1052 s
  PASS  ir           2 of 2 items passed, 1060 s
  PASS  constrained  19 of 19 items passed, 1062 s
  PASS  clocks       13 of 13 items passed, 1063 s
  PASS  exceptions   3 of 3 items passed, 1063 s
  PASS  sdc          24 of 24 items passed, 1063 s
  PASS  gatesim      24 of 24 items passed, 1321 s
  PASS  drc          3 of 3 items passed, 1395 s
  PASS  mutants      2 of 2 items passed, 1472 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS brc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
