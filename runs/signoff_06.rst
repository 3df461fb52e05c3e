signoff_06: release run of release 1.4
======================================

This is the release run of release 1.4. In the working checkout, on the
routed build of layout 3 of layout_06 (the flow of commit ``77bcfa8``,
whose layout inputs are unchanged up to ``e9ed628``, where it ran), one
command checked that both levels were built, ran the sign-off with the
release bars on the partition and then on the top, and then the project's
checks on the routed levels and the RTL::

  make signoff SIGNOFF_FLAGS=--release

It took 57 minutes on four threads: 11 for the partition, 44 for the top
(DRC alone 25) and 2 for the project's checks. The build was not made
again from an empty ``build/`` for this run; make found every stage's key
unchanged. The clean clone that CI made of ``c304f05`` rebuilt the
partition through global placement only.

The record rows come from partial runs with ``--record`` on the same
build (bench, size, placement, routing, power, slack and exceptions). The
top's partial run found no partition run of its own and counted the
partitions' power as zero (60.05 mW), so its ``power_mw`` row was written
by hand as that figure plus eight times the partition's recorded 6.9628 mW,
115.75 mW. This run measured 115.75 mW, and every ``record`` item
passed.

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
  PASS  placement    4 of 4 items passed, 10 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  design       14 of 14 items passed, 34 s
  PASS  equiv        5 of 5 items passed, 41 s
  PASS  grid         7 of 7 items passed, 56 s
  PASS  lvs          7 of 7 items passed, 61 s
  PASS  crossings    6 of 6 items passed, 109 s
  PASS  parasitics   3 of 3 items passed, 248 s
  PASS  electrical   19 of 19 items passed, 249 s
  PASS  slack        39 of 39 items passed, 249 s
  PASS  corners      11 of 11 items passed, 249 s
  PASS  power        5 of 5 items passed, 316 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  coverage     3 of 3 items passed, 377 s
  PASS  clocks       13 of 13 items passed, 427 s
  PASS  constrained  19 of 19 items passed, 427 s
  PASS  exceptions   3 of 3 items passed, 427 s
  PASS  sdc          24 of 24 items passed, 427 s
  PASS  rtl          6 of 6 items passed, 440 s
  PASS  routing      6 of 6 items passed, 490 s
  PASS  bench        17 of 17 items passed, 522 s
  PASS  gatesim      24 of 24 items passed, 591 s
  PASS  drc          3 of 3 items passed, 658 s
  PASS  mutants      2 of 2 items passed, 684 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

The top's checks::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  grid         7 of 7 items passed, 28 s
  PASS  design       14 of 14 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 66 s
  PASS  crossings    7 of 7 items passed, 133 s
  PASS  parasitics   3 of 3 items passed, 182 s
  PASS  electrical   19 of 19 items passed, 183 s
  PASS  slack        45 of 45 items passed, 184 s
  PASS  corners      11 of 11 items passed, 190 s
  PASS  lvs          7 of 7 items passed, 278 s
  PASS  coverage     3 of 3 items passed, 358 s
  PASS  macros       11 of 11 items passed, 496 s
  PASS  routing      6 of 6 items passed, 518 s
  PASS  clocks       13 of 13 items passed, 709 s
  PASS  constrained  19 of 19 items passed, 710 s
  PASS  exceptions   3 of 3 items passed, 710 s
  PASS  sdc          32 of 32 items passed, 710 s
  PASS  bench        25 of 25 items passed, 743 s
  PASS  rtl          7 of 7 items passed, 758 s
  PASS  power        13 of 13 items passed, 850 s
  PASS  ir           2 of 2 items passed, 978 s
  PASS  gatesim      24 of 24 items passed, 1030 s
  PASS  drc          3 of 3 items passed, 2515 s
  PASS  mutants      2 of 2 items passed, 2636 s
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
     - +5.0 ps, +5.8 ps
     - +13.2 ps (``read_gray[1]`` into its core_clk synchronizer), +2.0 ps
   * - power at the workload
     - 6.96 mW
     - 115.75 mW (each partition copy at its own run's 6.963 mW), an estimate
   * - static IR drop
     - 0.141% (0.99 mV, VSS)
     - 1.67% (11.7 mV, VSS), bump-fed, an estimate
   * - coverage, lines and branches
     - 99.66%, 99.52%
     - 99.21%, 98.91%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20

The partition's survivor is the CORDIC constant mutant that
mutant_proofs_01 proves. The top's survivors are those of release 1.2
(``brc_lane_align.sv:127``, ``brc_tone_disc.sv:202``,
``brc_synth_filter.sv:116``, a derotator stage marker, and two control
mutants at ``brc_derotator.sv:92``), for which mutant_proofs_02 holds the
proofs on release 1.2's RTL; survivor 1 is proved only up to the read
side's outputs. The proofs were not run again on this RTL.

The project's checks in the same run::

  PASS scan shift brc_band: chain lengths 602 602 603 602 602 603 602 603
  PASS scan shift brc_top: chain lengths 5384 5384 5392 5385 5384 5392 5384 5393
  PASS reset x brc_band netlist final/brc_band.v: 0 unknown samples on 6 control outputs
  PASS reset x brc_top netlist final/brc_top.v: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read
  PASS slvt and utilization: SLVT 10.8% of cells, strip utilization 0.587
  PASS gray pointer spread: worst spread 9.6 ps over 18 buses
  PASS clock insertion and skew: core_clk insertion 447.5 ps, skew 95.6 ps, worst pair 95.6 ps
  PASS flat timing: worst setup slack 12.5 ps, worst hold slack 4.2 ps
  PASS netlist bench: 3 runs, 0 of 27 items fail, 11 s of simulation
  PASS abstract: 231 pins of build/brc_band/final/brc_band.lef
  PASS spares of brc_band: 184 of 184 spares placed in 9 clusters, 0 used, 165 left
  PASS spares of brc_top: 104 of 104 spares placed in 6 clusters, 0 used, 92 left
  PASS reset x brc_band rtl: 0 unknown samples on 6 control outputs
  PASS reset x brc_top rtl: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read

Not run in this pass: the project's bad inputs (``make checks-bad-inputs``)
and the mutant proofs (``make mutant-proofs``) as wholes.
