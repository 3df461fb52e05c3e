signoff_03: release run of the closure layout
=============================================

This is the release run. In a clean clone of commit ``32f441b`` with an
empty ``build/`` and an empty home folder, one command rebuilt both levels
from their sources and ran the sign-off on each with the release bars, then
the project's own checks on the routed data::

  make signoff SIGNOFF_FLAGS=--release

The top's record rows were written by a run of their own on the same
layout, as the sign-off asks, and reached the clone as commit ``96c8995``
while its partition run was going; no build input differs between the two
commits. The layouts are bit for bit those of the build that route_05 and
top_route_05 record (the DEFs of both levels have the same checksums).

::

  SIGNOFF PASS brc_band: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS brc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  make signoff: exit 0

The run took 127 min 8 s on four threads: about 10 minutes to build both
levels, 23 minutes for the partition's sign-off, 93 minutes for
the top's and 3 minutes for the project's checks. ``lock`` is not
applicable in a clone that has no copy of the locked limits beside it, as
in CI; the limits themselves are included by both configurations.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS, worst over modes and corners
     - +4.1 ps (func, SS)
     - +5.0 ps (func, SS); SRAM paths an estimate
   * - hold WNS, worst over modes and corners
     - +3.8 ps (shift, FF)
     - +1.2 ps (func and shift, FF), at a partition pin (abstract)
   * - power at the workload (typical)
     - 9.82 mW
     - 138.7 mW (estimate: SRAMs)
   * - static IR drop, worst rail
     - 0.155% (1.08 mV)
     - 1.84% (12.9 mV), fed at the bumps (estimate)
   * - DRC beyond a stock block's classes
     - 0 (17,154 stock markers)
     - 0 (85,804 stock markers)
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.2%, 98.8%
   * - mutants, all and control
     - 96.7%, 100%
     - 86.7%, 95.0%
   * - cells after routing, without fill
     - 22,386
     - 34,582
   * - record check
     - 18 of 18 figures within 2%
     - 22 of 22 figures within 2%

Project checks (``make checks-routed`` in the same run):

* scan shift through every chain: 617 or 618 flops a partition chain,
  5,501 to 5,510 a top chain, polarity as expected
* reset unknowns: none on the 6 and 3 control outputs
* SLVT 12.0% of 213,670 cells, strip utilization 0.588
* Gray pointer spread 11.4 ps worst over 18 buses
* core_clk 464.0 ps insertion, 77.3 ps skew over every sink of the nine
  pieces; acq_clk 209.0 ps, 73.8 ps; rx clocks 218.7 ps, 43.7 ps
* flat timing: worst setup +2.3 ps, worst hold +1.3 ps, both modes at both
  corners
* netlist bench on the routed netlists: align at skew 0 and 8 and the
  phase step all pass, 724 windows bit-exact, tone_valid to lo_valid
  exactly 6 cycles at every partition

What is open
------------

Nothing stands in ``signoff/pending``, and the release bars passed. Still
weak, and none of it fails a check:

* The top's hold WNS is +1.2 ps and flat hold +1.3 ps, both on paths into
  a partition's input registers at FF. The top's setup WNS is +5.0 ps and
  flat setup +2.3 ps on ``comp_ready``.
* The top keeps 1,319 hold buffers against the aim of about a thousand,
  most of them the shift mode's padding of its inputs.
* Two mutants of the partition at seed 11 survive without a test or a
  proof (the integrator tag and one delay-line valid reset); the equivalence
  proofs of both ended undecided.
* The top's power, its IR drop and every SRAM path rest on the SRAM's
  typical-only view and the power that sign-off assumes for it.
