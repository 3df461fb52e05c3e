signoff_08: release run of release 1.6
======================================

This is the release run of release 1.6, on the build of commit ``b53b3c0``
(layout_08, run 6; the partition unchanged since layout_07). One command
checked that both levels were built and that the bump feed points match,
ran the sign-off with the release bars on the partition and then on the
top, and then the project's checks on the routed levels and the RTL::

  make signoff SIGNOFF_FLAGS=--release THREADS=8

It ended with exit 0 in about 35 minutes by the machine's clock, the
top's DRC (1,608 s) the longest step. The top's record rows come from a
partial run with ``--record`` on the same build (bench, size, placement,
routing, power, slack and exceptions), started once the partition's part
of the release run had ended, so the top counted the partitions' own
power; it renewed the top's cell area, hold and setup slack, power,
synthesized cells and wire length. The partition's rows did not change.
Every ``record`` item of the release run passed, and no row was written
by hand.

::

  SIGNOFF PASS brc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff: exit 0

The partition's checks, in the order they ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 10 s
  PASS  grid         7 of 7 items passed, 21 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 28 s
  PASS  design       14 of 14 items passed, 37 s
  PASS  equiv        5 of 5 items passed, 62 s
  PASS  parasitics   3 of 3 items passed, 63 s
  PASS  electrical   19 of 19 items passed, 64 s
  PASS  slack        39 of 39 items passed, 66 s
  PASS  corners      11 of 11 items passed, 71 s
  PASS  crossings    6 of 6 items passed, 83 s
  PASS  lvs          7 of 7 items passed, 99 s
  PASS  routing      6 of 6 items passed, 185 s
  PASS  bench        17 of 17 items passed, 224 s
  PASS  constrained  19 of 19 items passed, 261 s
  PASS  clocks       13 of 13 items passed, 261 s
  PASS  exceptions   3 of 3 items passed, 261 s
  PASS  sdc          24 of 24 items passed, 261 s
  PASS  coverage     3 of 3 items passed, 288 s
  PASS  power        5 of 5 items passed, 323 s
  PASS  ir           2 of 2 items passed, 357 s
  PASS  gatesim      24 of 24 items passed, 389 s
  PASS  rtl          6 of 6 items passed, 392 s
  PASS  drc          3 of 3 items passed, 418 s
  PASS  mutants      2 of 2 items passed, 427 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

The top's checks::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 32 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 47 s
  PASS  equiv        6 of 6 items passed, 82 s
  PASS  parasitics   3 of 3 items passed, 98 s
  PASS  electrical   19 of 19 items passed, 98 s
  PASS  slack        45 of 45 items passed, 99 s
  PASS  corners      11 of 11 items passed, 100 s
  PASS  crossings    7 of 7 items passed, 179 s
  PASS  macros       11 of 11 items passed, 285 s
  PASS  routing      6 of 6 items passed, 294 s
  PASS  lvs          7 of 7 items passed, 355 s
  PASS  power        13 of 13 items passed, 399 s
  PASS  ir           2 of 2 items passed, 550 s
  PASS  bench        25 of 25 items passed, 573 s
  PASS  clocks       13 of 13 items passed, 610 s
  PASS  exceptions   3 of 3 items passed, 610 s
  PASS  constrained  19 of 19 items passed, 610 s
  PASS  sdc          32 of 32 items passed, 611 s
  PASS  coverage     3 of 3 items passed, 633 s
  PASS  gatesim      24 of 24 items passed, 811 s
  PASS  rtl          7 of 7 items passed, 966 s
  PASS  drc          3 of 3 items passed, 1608 s
  PASS  mutants      2 of 2 items passed, 1615 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, hold slack
     - +2.4 ps, +3.9 ps
     - +11.5 ps (``write_gray[4]`` into its acq_clk synchronizer at SS), +0.7 ps (the read pointer into its core_clk synchronizer while shifting, at FF)
   * - power at the workload
     - 6.97 mW
     - 115.91 mW (each partition copy at its own run's 6.967 mW), an estimate
   * - static IR drop
     - 0.169% (1.19 mV, VDD)
     - 1.69% (11.8 mV, VSS), bump-fed, an estimate
   * - coverage, lines and branches
     - 99.66%, 99.53%
     - 99.23%, 98.94%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20

The survivors are those of releases 1.2 to 1.5, and none lies in the
output FIFO, the only code that release 1.6 changed: the partition's
CORDIC constant mutant (mutant_proofs_01) and, in the top,
``brc_lane_align.sv:127``, ``brc_tone_disc.sv:202``,
``brc_synth_filter.sv:116``, a derotator stage marker and two control
mutants at ``brc_derotator.sv:92`` (mutant_proofs_02, on release 1.2's
RTL). The proofs were not run again on this RTL.

The project's checks in the same run::

  PASS scan shift brc_band: chain lengths 602 603 603 603 603 603 603 603
  PASS scan shift brc_top: chain lengths 5386 5395 5394 5395 5394 5395 5394 5395
  PASS reset x brc_band netlist final/brc_band.v: 0 unknown samples on 6 control outputs
  PASS reset x brc_top netlist final/brc_top.v: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read
  PASS slvt and utilization: SLVT 11.4% of cells, strip utilization 0.587
  PASS gray pointer spread: worst spread 9.6 ps over 18 buses
  PASS clock insertion and skew: core_clk insertion 439.7 ps, skew 93.9 ps, worst pair 93.9 ps
  PASS flat timing: worst setup slack 8.2 ps, worst hold slack 3.0 ps
  PASS netlist bench: 3 runs, 0 of 27 items fail, 13 s of simulation
  PASS abstract: 231 pins of build/brc_band/final/brc_band.lef
  PASS spares of brc_band: 184 of 184 spares placed in 9 clusters, 0 used, 165 left
  PASS spares of brc_top: 104 of 104 spares placed in 6 clusters, 0 used, 92 left
  PASS reset x brc_band rtl: 0 unknown samples on 6 control outputs
  PASS reset x brc_top rtl: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read
  PASS reset x brc_band netlist synth/brc_band.v: 0 unknown samples on 6 control outputs
  PASS reset x brc_top netlist synth/brc_top.v: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read

Bad inputs
----------

``make checks-bad-inputs`` ran as a whole after the release run, on the
same build, and every check gave FAIL on its bad input (exit 0), the
mutant proofs' bad inputs included. The mutant proofs themselves (``make
mutant-proofs``) were not run as a whole.
