signoff_09: release run with acq_close, from an empty build
===========================================================

This run checks release 1.6 again with the top bench's new ``acq_close``
run (bench_02), on a layout built from an empty ``build/``. The RTL, the
constraints and the flow are those of the release, so ``make`` rebuilt
both levels from commit ``33262e9`` in about 5 minutes by the machine's
clock on eight threads, and then::

  make signoff SIGNOFF_FLAGS=--release THREADS=8

It ended with exit 0 in about 33 minutes by the machine's clock, the
top's DRC (1,402 s) the longest step. No record row was written.

::

  SIGNOFF PASS brc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS brc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff: exit 0

The rebuild gave the figures of layout_08, run 6: the top's flow report
reads the same slack (setup +10.3 ps at SS in ``func``, hold +3.0 ps at FF
in ``shift``), and every ``record`` item passed (18 of 18 for the
partition, 22 of 22 for the top). The project's checks on the routed
levels read as in signoff_08::

  PASS scan shift brc_top: chain lengths 5386 5395 5394 5395 5394 5395 5394 5395
  PASS slvt and utilization: SLVT 11.4% of cells, strip utilization 0.587
  PASS gray pointer spread: worst spread 9.6 ps over 18 buses
  PASS clock insertion and skew: core_clk insertion 439.7 ps, skew 93.9 ps, worst pair 93.9 ps
  PASS flat timing: worst setup slack 8.2 ps, worst hold slack 3.0 ps
  PASS netlist bench: 3 runs, 0 of 27 items fail, 7 s of simulation

Figures of the sign-off command:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff_08
     - signoff_09
   * - top setup / hold slack
     - +11.5 / +0.7 ps
     - +11.5 / +0.7 ps
   * - partition setup / hold slack
     - +2.4 / +3.9 ps
     - +2.4 / +3.9 ps
   * - top bench items
     - 25 of 25
     - 25 of 25, ``acq_close`` included
   * - top mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - top coverage, lines / branches
     - 99.2% / 98.9%
     - 99.2% / 98.9%
   * - top IR drop, estimate
     - 1.69%
     - 1.69%
   * - power, block, estimate
     - 115.91 mW
     - 115.91 mW

The command's mutants are its own draw. The FIFO fault that bench_02
deals with is not among them, so this run says nothing about it; the
scratch runs of bench_02 do.
