signoff_04: release run of release 1.1
======================================

This is the release run of release 1.1. In a clean clone of commit
``9ca3fb0`` with an empty ``build/``, an empty home folder and the locked
limits beside it (their copy in the clone left ``git status`` clean), one
command rebuilt release 1.0 of both levels from their sources, made the ECO
of release 1.1 on the routed top, ran the sign-off with the release bars on
the partition and on the changed top, and then the project's checks on the
routed partition and the changed top::

  make signoff SIGNOFF_FLAGS=--release

No build input differs between ``9ca3fb0`` and ``7c6e23f``, whose build
eco_01 records; the commits between them change only documents and the
record rows. The changed top's record rows were written by a run of their
own on that build, as the sign-off asks, and this run's ``record`` check
compared its figures with them.

::

  SIGNOFF PASS brc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS brc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  make signoff: exit 0

``lock`` passed at both levels (2 of 2 items on the partition, 1 of 1 on
the changed top), so both configurations hold the locked limits unchanged.
The changed top's ECO checks, from the same run::

  PASS  frozen       7 of 7 items passed, 178 s
          note: placement: frozen.except allows 149 changes
          note: clock_tree: frozen.except allows 9 changes
  PASS  equiv        6 of 6 items passed, 344 s
  PASS  goals        4 of 4 items passed, 0 s
          note: nets_rerouted = 993, with no bound
  PASS  record       22 of 22 items passed, 0 s

The run took 139 min 50 s on four threads (10:03 to 12:23 on 21 December
2026): about 18 minutes to build both levels of release 1.0 and the ECO,
23 minutes for the partition's sign-off, 96 minutes for the changed top's
(its checks run side by side; the mutants ended at 94 minutes and the DRC
deck at 96) and 3 minutes for the project's checks. A CI run of the same
commit shared the machine for its first 16 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - changed top
   * - setup WNS, worst over modes and corners
     - +4.1 ps (func, SS)
     - +5.0 ps (func, SS); SRAM paths an estimate
   * - hold WNS, worst over modes and corners
     - +3.8 ps (shift, FF)
     - +2.1 ps (func and shift, FF), at an SRAM's ``wdata_in[28]``
   * - power at the workload (typical)
     - 9.82 mW
     - 138.7 mW (estimate: SRAMs)
   * - static IR drop, worst rail
     - 0.155% (1.08 mV)
     - 1.84% (12.9 mV), fed at the bumps (estimate)
   * - DRC beyond a stock block's classes
     - 0 (17,154 stock markers)
     - 0 (86,340 stock markers)
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.2%, 98.9% (patched RTL)
   * - mutants, all and control
     - 96.7%, 100%
     - 86.7%, 95.0% (patched RTL)
   * - record check
     - 18 of 18 figures within 2%
     - 22 of 22 figures within 2%

Sign-off's slack items at the worst corner of each mode (``report.json``
of each level)::

  brc_band     setup/func/SS   0.004052 ns  cfg_wdata[14] to access_wdata[14]$_DFF_P_/D
  brc_band     hold/shift/FF   0.003802 ns  lane_data[12] to u_lane_rx.wr_data[12]$_DFF_P_/D
  brc_top_eco  setup/func/SS   0.005021 ns  comp_ready to u_out_fifo.out_data[242]$_DFFE_PP_/D
  brc_top_eco  hold/func/SS    0.0042 ns    u_band3/smp_data[6] to sample_in[78]$_DFF_P_/D
  brc_top_eco  hold/func/FF    0.002125 ns  u_synth_filter.composite[156]$_DFF_P_/QN to u_out_fifo.g_sram[2].u_sram.u_macro/wdata_in[28]
  brc_top_eco  hold/shift/FF   0.002125 ns  (the same path)

Project checks (``make checks-eco`` in the same run, Project checks
document, Release 1.1):

* scan shift through every chain: 617 or 618 flops a partition chain;
  5,501 to 5,510 a top chain, chain 4 at 5,510 with the nine new
  registers; polarity as expected
* reset unknowns: none on the 6 and 3 control outputs, and none in the
  words read from 0x10 to 0x13 (``ALIGN_LOSS_COUNT`` reads 0), on the
  routed netlist and on the patched RTL
* SLVT 12.0% of 213,792 cells, strip utilization 0.588
* Gray pointer spread 11.4 ps worst over 18 buses
* core_clk 464.2 ps insertion, 76.5 ps skew over every sink of the nine
  pieces; acq_clk 209.0 ps, 73.7 ps; rx clocks 218.7 ps, 43.7 ps
* flat timing: worst setup +2.3 ps, worst hold +1.7 ps, both modes at both
  corners
* netlist bench with the patched bench on the routed netlists: align at
  skew 0 and 8 and the phase step all pass, 724 windows bit-exact,
  tone_valid to lo_valid exactly 6 cycles at every partition

What is open
------------

Nothing stands in ``signoff/pending``, and the release bars passed. Still
weak, and none of it fails a check:

* The changed top's hold WNS is +2.1 ps and flat hold +1.7 ps; its setup
  WNS is +5.0 ps and flat setup +2.3 ps on ``comp_ready``. The ECO gave
  none of it away (eco_01), but there is little to spare.
* The ECO touched more than the change needs at its smallest: 203 copied
  gates, 59 repair buffers and 993 rerouted nets (eco_01).
* Five mutants of the patched top survive (four of all, one of control);
  none lies in the configuration port. The top's power, its IR drop and
  every SRAM path rest on the SRAM's typical-only view and the power that
  sign-off assumes for it.
* The DRC deck ran on 137 of the changed top's 682 windows, the windows
  that the sign-off draws by default.
