signoff_05: release run of release 1.2
======================================

This is the release run of release 1.2. In a clean clone of commit
``6ff0a0f`` with an empty ``build/``, an empty home folder and the locked
limits and benches beside it (their copy in the clone left ``git status``
clean), one command rebuilt the partition of release 1.2 and the top from
their sources, made the ECO of release 1.1 on the new routed top, ran the
sign-off with the release bars on the partition and on the changed top, and
then the project's checks on the routed partition and the changed top::

  make signoff SIGNOFF_FLAGS=--release

The record rows were written on the build of commit ``367b56c`` (power_01),
and ``6ff0a0f`` changes only an assertion, which synthesis drops. This
run's ``record`` checks compared its figures with those rows.

::

  SIGNOFF PASS brc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS brc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  make signoff: exit 0

The partition's checks, in the order they ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  design       14 of 14 items passed, 61 s
  PASS  grid         7 of 7 items passed, 113 s
  PASS  lvs          7 of 7 items passed, 145 s
  PASS  equiv        5 of 5 items passed, 268 s
  PASS  routing      6 of 6 items passed, 318 s
  PASS  electrical   19 of 19 items passed, 430 s
  PASS  parasitics   3 of 3 items passed, 430 s
  PASS  corners      11 of 11 items passed, 432 s
  PASS  slack        36 of 36 items passed, 432 s
  PASS  power        5 of 5 items passed, 443 s
  PASS  ir           2 of 2 items passed, 617 s
  PASS  crossings    6 of 6 items passed, 738 s
  PASS  clocks       13 of 13 items passed, 740 s
  PASS  constrained  19 of 19 items passed, 740 s
  PASS  exceptions   3 of 3 items passed, 740 s
  PASS  sdc          24 of 24 items passed, 740 s
  PASS  bench        17 of 17 items passed, 780 s
  PASS  coverage     3 of 3 items passed, 862 s
  PASS  rtl          6 of 6 items passed, 1144 s
  PASS  gatesim      24 of 24 items passed, 1155 s
  PASS  drc          3 of 3 items passed, 1392 s
  PASS  mutants      2 of 2 items passed, 1464 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

The changed top's checks that decide the ECO, the timing and the
release, from the same run::

  PASS  frozen       7 of 7 items passed, 227 s
  PASS  equiv        6 of 6 items passed, 529 s
  PASS  slack        42 of 42 items passed, 552 s
  PASS  power        13 of 13 items passed, 1664 s
          note: each brc_band counts with the 6.898 mW of its own run
  PASS  ir           2 of 2 items passed, 1843 s
  PASS  mutants      2 of 2 items passed, 5498 s
  PASS  drc          3 of 3 items passed, 5602 s
          note: the deck ran on 137 of the die's 682 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
          note: nets_rerouted = 994, with no bound
  PASS  record       22 of 22 items passed, 0 s

The changed top's mutants are drawn over the whole block, partitions
included, so release 1.2's RTL draws other ones than release 1.1's. Six
survive (four of all, two of control): survivor 1 (the reset of
``u_lane_align``'s sample register stuck released, in ``u_band3``),
survivor 5 (a bit of the window sum stuck low while it holds, in
``u_band6``), survivor 17 (a bit of a synthesis-filter branch sum
inverted), and survivors 27, 100 and 105, which change the reset value of
a marker flag in the new delay line. By our reading of the RTL the last
three cannot reach a port, since the valid flag beside each marker flag is
reset to 0 and the output keeps the marker only with a valid sample; no
proof was run. The bench is locked for this release, so none got a test.

The run took 136 min 33 s on four threads (17:57 to 20:14 on 21 December
2026): about 18 minutes to build both levels and the ECO, 25 minutes for
the partition's sign-off, 93 minutes for the changed top's (its checks run
side by side; the mutants ended at 92 minutes and the DRC deck at 93) and
3 minutes for the project's checks. A CI run of commit ``0cf4e45`` shared
the machine for its first 15 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - changed top
   * - power at the workload, typical
     - 6.898 mW (goal 8.84)
     - 114.886 mW (goal 131.0), each partition at its own 6.898 mW
   * - setup WNS, worst over modes and corners
     - +0.457 ps (func, SS)
     - +13.266 ps (func, SS)
   * - hold WNS, worst over modes and corners
     - +1.290 ps (func, FF)
     - +1.689 ps (func and shift, FF), an SRAM write-data path, an estimate
   * - static IR drop, worst rail
     - 0.148% (1.04 mV)
     - 1.84% (12.9 mV, VSS), an estimate
   * - cell area (sign-off)
     - 3,467.3 um2
     - 4,636.8 um2
   * - synthesized cells
     - 19,101
     - 22,013
   * - mutants, all and control
     - 29 of 30, 20 of 20 (survivor 13 proved equal, power_01)
     - 26 of 30, 18 of 20 (six survivors, see above)
   * - record check
     - 18 of 18
     - 22 of 22

``make checks-eco`` in the same run, every check ran to its verdict and
passed, with the figures of the Project checks document (Release 1.2)::

  PASS abstract: 231 pins of build/brc_band/final/brc_band.lef
  PASS netlist bench: 3 runs, 0 of 27 items fail, 17 s of simulation
  PASS clock insertion and skew: core_clk insertion 471.6 ps, skew 90.0 ps
  PASS gray pointer spread: worst spread 5.4 ps over 18 buses
  PASS reset x brc_band netlist final/brc_band.v: 0 unknown samples on 6 control outputs
  PASS reset x brc_top netlist final/brc_top.v: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read
  PASS reset x brc_top rtl brc_top_eco: 0 unknown samples on 3 control outputs, 0 unknown bits in the 4 words read
  PASS scan shift brc_band: chain lengths 598 599 599 599 599 599 599 599
  PASS scan shift brc_top: chain lengths 5349 5358 5358 5358 5366 5358 5358 5358
  PASS flat timing: worst setup slack 12.3 ps, worst hold slack 2.6 ps
  PASS slvt and utilization: SLVT 10.0% of cells, strip utilization 0.570

Not checked here: the DRC deck ran on the windows that sign-off draws by
default, not on the whole layout, and the figures that rest on the SRAMs'
typical-only views are estimates.
