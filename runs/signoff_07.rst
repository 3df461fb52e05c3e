signoff_07: release run of release 1.5
======================================

This is the release run of release 1.5. The layout of commit ``223116b``
was first built again from an empty ``build/`` (``make all THREADS=8``),
and every final DEF, netlist and Liberty view came out the same as in
layout_07. On that build, with the testbenches of commit ``81d40bb``
(the RTL and layout inputs unchanged since ``223116b``), one command
checked that both levels were built and that the bump feed points match,
ran the sign-off with the release bars on the partition and then on the
top, and then the project's checks on the routed levels and the RTL::

  make signoff SIGNOFF_FLAGS=--release THREADS=8

It ended with exit 0 in under 30 minutes by the machine's clock, the
top's DRC (1,406 s) the longest step. The record rows come from partial
runs with ``--record`` on the same build, the partition's first (bench,
size, placement, routing, power, slack and exceptions) and the top's after
the partition's release run, so the top counted the partitions' own power
and no row was written by hand. Every ``record`` item passed.

::

  SIGNOFF PASS brc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff: exit 0

The partition's checks, in the order they ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 11 s
  PASS  grid         7 of 7 items passed, 22 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  parasitics   3 of 3 items passed, 61 s
  PASS  electrical   19 of 19 items passed, 62 s
  PASS  slack        39 of 39 items passed, 65 s
  PASS  corners      11 of 11 items passed, 71 s
  PASS  lvs          7 of 7 items passed, 82 s
  PASS  routing      6 of 6 items passed, 89 s
  PASS  equiv        5 of 5 items passed, 128 s
  PASS  crossings    6 of 6 items passed, 171 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  bench        17 of 17 items passed, 194 s
  PASS  clocks       13 of 13 items passed, 200 s
  PASS  constrained  19 of 19 items passed, 201 s
  PASS  sdc          24 of 24 items passed, 201 s
  PASS  exceptions   3 of 3 items passed, 201 s
  PASS  rtl          6 of 6 items passed, 330 s
  PASS  gatesim      24 of 24 items passed, 330 s
  PASS  drc          3 of 3 items passed, 354 s
  PASS  power        5 of 5 items passed, 360 s
  PASS  mutants      2 of 2 items passed, 367 s
  PASS  ir           2 of 2 items passed, 381 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

The top's checks::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 17 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  design       14 of 14 items passed, 49 s
  PASS  crossings    7 of 7 items passed, 67 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  parasitics   3 of 3 items passed, 80 s
  PASS  electrical   19 of 19 items passed, 80 s
  PASS  slack        45 of 45 items passed, 81 s
  PASS  corners      11 of 11 items passed, 84 s
  PASS  lvs          7 of 7 items passed, 326 s
  PASS  power        13 of 13 items passed, 382 s
  PASS  routing      6 of 6 items passed, 403 s
  PASS  coverage     3 of 3 items passed, 406 s
  PASS  macros       11 of 11 items passed, 409 s
  PASS  bench        25 of 25 items passed, 468 s
  PASS  clocks       13 of 13 items passed, 470 s
  PASS  exceptions   3 of 3 items passed, 470 s
  PASS  constrained  19 of 19 items passed, 470 s
  PASS  sdc          32 of 32 items passed, 471 s
  PASS  ir           2 of 2 items passed, 514 s
  PASS  gatesim      24 of 24 items passed, 612 s
  PASS  rtl          7 of 7 items passed, 739 s
  PASS  drc          3 of 3 items passed, 1406 s
  PASS  mutants      2 of 2 items passed, 1510 s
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
     - +12.3 ps, +1.7 ps
   * - power at the workload
     - 6.97 mW
     - 115.78 mW (each partition copy at its own run's 6.967 mW), an estimate
   * - static IR drop
     - 0.169% (1.19 mV, VDD)
     - 1.67% (11.7 mV, VSS), bump-fed, an estimate
   * - coverage, lines and branches
     - 99.66%, 99.53%
     - 99.23%, 98.94%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20

The partition's survivor is the CORDIC constant mutant that
mutant_proofs_01 proves. The top's survivors are again those of release
1.2 (``brc_lane_align.sv:127``, ``brc_tone_disc.sv:202``,
``brc_synth_filter.sv:116``, a derotator stage marker, and two control
mutants at ``brc_derotator.sv:92``), for which mutant_proofs_02 holds the
proofs on release 1.2's RTL; survivor 1 is proved only up to the read
side's outputs. None lies in the code that release 1.5 changed. The
proofs were not run again on this RTL.

The project's checks in the same run::

  PASS scan shift brc_band: chain lengths 602 603 603 603 603 603 603 603
  PASS scan shift brc_top: chain lengths 5386 5394 5394 5395 5394 5394 5394 5395
  PASS reset x brc_band netlist final/brc_band.v: 0 unknown samples on 6 control outputs
  PASS reset x brc_top netlist final/brc_top.v: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read
  PASS slvt and utilization: SLVT 10.4% of cells, strip utilization 0.588
  PASS gray pointer spread: worst spread 9.6 ps over 18 buses
  PASS clock insertion and skew: core_clk insertion 440.7 ps, skew 98.7 ps, worst pair 98.7 ps
  PASS flat timing: worst setup slack 8.2 ps, worst hold slack 4.2 ps
  PASS netlist bench: 3 runs, 0 of 27 items fail, 8 s of simulation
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
same build, and every check gave FAIL on its bad input (exit 0). It took
three passes. The sum-bit proof's harness and three others still named
the discriminator's port ``nco_freq_next``, which release 1.5 renamed, so
the proof could not elaborate, and the derotator's harness lacked the
``corr_hold`` input of release 1.3. The moved-pin abstract input still
named the partition edge of release 1.3, so its sed changed nothing and
the abstract check passed on it, unnoticed since release 1.4; the target
now fails when that sed leaves the LEF unchanged. Commits ``a4b6b4d`` and
``5e5ac0e`` mend the inputs, which no layout or sign-off check reads.

Not run in this pass: the mutant proofs (``make mutant-proofs``) as a
whole.
