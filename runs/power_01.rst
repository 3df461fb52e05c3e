power_01: power recovery in the partition, release 1.2
======================================================

Release 1.1 drew 9.82 mW in each partition and 138.7 mW in the block at
the typical corner over the bench's workload (signoff_04). Release 1.2
takes power out of the partition without changing what any port shows
in function, cycle for cycle, and rebuilds both levels with the ECO of release 1.1
replayed on the new top. The goals were at most 8.84 mW in the partition
(a tenth off) and 131.0 mW in the block. Sign-off gives 6.90 mW and
114.9 mW on the rebuilt levels, and the release run signoff_05 gave the
same figures again with SIGNOFF PASS at both levels.

Where the power went
--------------------

The breakdown below is sign-off's own table of the routed partition of
release 1.1 (``power/instances.tsv`` of a power check on the layout that
``make`` builds from tag ``v1.1``), split by ``scripts/power_breakdown.py``.
Sign-off's table holds one figure a register, so each register's internal
power is split into its clock pin and its data with the ratios that the
power step (``make brc_band-power``) worked out on the same routed layout,
65% clock pin over all registers. The step itself gave 9.90 mW on that
layout, 0.8% above sign-off.

.. list-table:: By kind, release 1.1
   :header-rows: 1

   * - kind
     - mW
     - share
   * - register clock pins
     - 3.02
     - 30.8%
   * - register data
     - 2.10
     - 21.3%
   * - clock buffers and gates
     - 1.90
     - 19.3%
   * - logic
     - 2.80
     - 28.5%
   * - hold buffers
     - 0.005
     - 0.1%
   * - leakage (in the rows above)
     - 0.06
     - 0.6%

.. list-table:: By unit, release 1.1
   :header-rows: 1

   * - unit
     - mW
     - share
   * - ``u_derotator``
     - 5.59
     - 56.9%
   * - ``u_tone_disc`` without the CORDIC
     - 2.16
     - 22.0%
   * - ``u_elastic_buf``
     - 0.74
     - 7.5%
   * - ``u_tone_disc.u_cordic``
     - 0.44
     - 4.5%
   * - ``u_lane_align``
     - 0.31
     - 3.2%
   * - top level (ports, clock muxes)
     - 0.19
     - 1.9%
   * - ``u_band_cfg``
     - 0.11
     - 1.1%
   * - ``u_lane_rx``
     - 0.10
     - 1.0%
   * - clock buffers shared by several units
     - 0.20
     - 2.0%

The ten largest groups were the derotator's register clock pins (2.05 mW),
its register data (1.41), the discriminator's logic (1.19), the
derotator's clock buffers (1.16) and logic (0.97), the discriminator's
register clock pins (0.44) and data (0.35), the CORDIC's logic (0.30), the
elastic buffer's register clock pins (0.26) and the clock buffers shared by
several units (0.18).

Causes
------

The 48-stage delay line was one shift register of 1,248 flops (24 bits of
sample, a valid and a marker flag) that every core cycle clocked and
loaded. Those flops alone drew 2.69 mW, 27% of the partition, and the
clock leaves that fed them most of the derotator's 1.16 mW of clock
buffers. Each sample must stay 48 cycles, but nothing needs it to move on
every cycle.

The rotation formed each of its four products as two partial products,
split at bit 7 of the coefficient, and stored all eight (152 flops,
0.35 mW) before adding them in the next stage. The mix did the same with
the table values split at bit 6 (144 flops, 0.35 mW). Both splits date from
the first RTL and were not needed for timing.

The integrate-and-dump, CORDIC, unwrap and correction stages were already
gated to load once a window, and the elastic buffer's entries once in 32
words. Hold buffers drew 5 uW and leakage 60 uW, too little to pursue.

Fixes
-----

**Banked delay line.** The line is now four banks of 12 stages. A sample
goes into the bank whose turn it is, a bank shifts only on its turn, and an
output register takes the sample 47 cycles after it was written from the
bank whose turn comes next, so the delay stays 48 cycles. Each stage is
clocked once in four cycles. The output register and the turn register add
30 flops (the Specification, The 48-cycle delay line).

**Clock gates of 24 registers.** The first build gave each bank one clock
gate of 312 registers. The tree then put three buffer levels under every
gate, the 1,248 gated registers moved the mean clock arrival at the slow
corner from 170 to 195 ps, and the input registers, whose budgets count
from that mean, missed hold at the fast corner by up to 9.9 ps (sign-off
on that build). Gates of two stages (52 registers) still put a buffer level
under each gate and missed by 2.0 ps. With one gate for each stage's 24
data bits and one for each bank's 24 flags, every gate drives its
registers directly as a leaf does, the tree is six levels deep as in
release 1.1, and the mean arrival is 171.7 ps at the slow corner and
111.7 ps at the fast one (170.2 and 109.3 ps in release 1.1).

**Whole products.** The rotation forms its four 12 by 14 products whole in
one stage, and its saturation takes the register that the partial products
had, so every sample leaves in the same cycle. The mix forms its four 12 by
12 products whole. Together this takes out 152 + 144 flops and puts back
26 + 96, so 174 fewer, and the partition has 4,793 registers where it had
4,939.

**Input registers.** The partition's input budgets count from the register
whose clock lies nearest the mean arrival. Sign-off times each corner in a
session of its own, where that register sits on the corner's own mean. The
layout flow's repair sessions hold both corners and take one register for
both, whose slow arrival lay 21 ps past the slow mean in these builds, so
the repair read the inputs' setup 21 ps short and could not pad their hold.
A last step of the route stage (``flow/input_vt.tcl``) reads each corner in
a session of its own. At the fast corner it swaps each input register that
is short of hold to the RVT scan flop, which needs 3 ps less hold on a
falling input, and steps its input buffer up a ladder of delay cells. At
the slow corner it steps back wherever setup is short. These sessions read
the inputs still about 2 ps worse for hold and 5 to 6 ps worse for setup
than sign-off, so the margins are set from that. The step is a timing
repair and saves no power.

Judged at placement
-------------------

The power step on the placed database (estimated wires, register clock
pins at the routed slew of 19 ps, the same workload) gave 10.18 mW for
release 1.1 and 8.08 mW for the banked and whole-product RTL. The registers
fell from 5.14 to 2.89 mW. Placed clock-network figures are not a forecast
of the routed ones, since without a tree each clock gate drives its whole
net, and with 87 gates instead of 63 the placed clock network rose from
2.25 to 2.56 mW. It fell after routing.

After
-----

Sign-off's table of the rebuilt partition, split as before, with the
register clock-pin ratios of the power step on the same routed layout
(63% clock pin). The step gave 6.95 mW on that layout, 0.8% above
sign-off, as on release 1.1.

.. list-table:: By kind, mW
   :header-rows: 1

   * - kind
     - release 1.1
     - release 1.2
     - change
   * - register clock pins
     - 3.02
     - 1.63
     - -1.39
   * - register data
     - 2.10
     - 1.24
     - -0.86
   * - clock buffers and gates
     - 1.90
     - 1.42
     - -0.48
   * - logic
     - 2.80
     - 2.60
     - -0.20
   * - hold buffers
     - 0.005
     - 0.006
     - 0.00
   * - total
     - 9.82
     - 6.90
     - -2.93 (-29.8%)

.. list-table:: By unit, mW
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - ``u_derotator``
     - 5.59
     - 2.76
   * - ``u_tone_disc`` without the CORDIC
     - 2.16
     - 1.98
   * - ``u_elastic_buf``
     - 0.74
     - 0.77
   * - ``u_tone_disc.u_cordic``
     - 0.44
     - 0.48
   * - ``u_lane_align``
     - 0.31
     - 0.34
   * - top level
     - 0.19
     - 0.24
   * - ``u_band_cfg``
     - 0.11
     - 0.09
   * - ``u_lane_rx``
     - 0.10
     - 0.10
   * - shared clock buffers
     - 0.20
     - 0.15

The ten largest groups are now the discriminator's logic (1.08 mW), the
derotator's logic (0.89), register clock pins (0.74), register data (0.58)
and clock buffers and gates (0.56), the discriminator's register clock pins
(0.37) and data (0.32), the CORDIC's logic (0.30), the elastic buffer's
register clock pins (0.25) and the discriminator's clock buffers (0.21).

Each fix and its saving, from the same two tables:

.. list-table::
   :header-rows: 1

   * - fix
     - release 1.1
     - release 1.2
     - saving
   * - banked delay line: its registers, with the 52 clock gates, the output register and the turn
     - 2.69 mW (1,248 registers)
     - 1.02 mW (0.76 registers, 0.19 gates, 0.08 output and turn)
     - 1.68 mW
   * - clock buffers of the whole partition, most of it the delay line's leaves
     - 1.83 mW
     - 1.16 mW
     - 0.67 mW
   * - rotation registers, products to saturation
     - 0.65 mW
     - 0.37 mW
     - 0.28 mW
   * - mix registers, products and sums
     - 0.47 mW
     - 0.36 mW
     - 0.11 mW
   * - logic
     - 2.80 mW
     - 2.60 mW
     - 0.20 mW

The rest (0.01 mW) is spread over the other units. Leakage stayed at
0.06 mW.


Figures of each level
---------------------

Release 1.1's figures are from signoff_04. Release 1.2's come from the
sign-off runs that wrote the record rows on the build of commit
``367b56c`` (the partition's whole run, and the changed top's ``placement``,
``size``, ``slack``, ``power``, ``routing``, ``constrained``, ``exceptions``,
``sdc``, ``frozen`` and ``goals``). Commit ``6ff0a0f`` changes only an
assertion, which synthesis drops, so its netlist and layout are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition power, typical, workload
     - 9.82 mW
     - 6.90 mW (goal 8.84)
   * - block power (changed top, each partition at its own figure)
     - 138.73 mW
     - 114.89 mW (goal 131.0); the top's own 59.70 mW (60.13)
   * - partition setup WNS, both modes, all corners
     - +4.05 ps
     - +0.46 ps, ``cfg_wdata`` into ``access_wdata`` (func, SS)
   * - partition hold WNS
     - +3.80 ps
     - +1.29 ps, ``lo_valid`` into ``lo_valid_in`` (func, FF)
   * - changed top setup WNS
     - +5.02 ps
     - +13.27 ps, the FIFO's write pointer into its synchronizer (func, SS)
   * - changed top hold WNS
     - +2.13 ps
     - +1.69 ps, ``u_synth_filter.composite[81]`` into an SRAM's write data (FF), an estimate
   * - partition registers, synthesized cells
     - 4,939, 19,418
     - 4,793, 19,101
   * - partition cell area, placed and routed (sign-off)
     - 3,514.0 and 3,594.9 um2
     - 3,408.3 and 3,467.3 um2
   * - partition utilization placed
     - 57.9%
     - 56.1%
   * - partition wire length
     - 85,213 um
     - 83,041 um
   * - partition static IR drop
     - 0.155%
     - 0.148%
   * - ECO on the top: cells added, removed, moved; nets rerouted
     - 271, 149, 0; 993
     - 269, 145, 0; 994

The partition's setup and hold WNS fell from +4.1 and +3.8 ps to +0.5 and
+1.3 ps, and both worst ends are core input registers. Their window is
the part of the cycle between the input budget, which counts from the
register nearest the mean clock arrival, and the input register's own
clock, under 5% derates on the parts of the two clock paths that they do
not share. It is 8 to 15 ps wide in these trees, and the layout flow
reads it about 7 ps narrower than sign-off, so the last step of the route
stage balances setup against hold with cells whose steps are 2 ps at FF
and 4 to 7 ps at SS. Release 1.1's tree happened to leave more. We kept the
change, since the aim of the release is power and both ends meet. The
changed top's hold fell by 0.4 ps on an SRAM write-data path, which the
top's unchanged flow repairs to its own margin; it rests on the SRAM's
typical-only view.


What failed on the way
----------------------

Every build below has the same banked and whole-product RTL. Each was
judged by sign-off's ``slack`` check alone (and ``power`` where given).

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - sign-off result
   * - one gate a bank
     - first build of the banked line
     - 6.81 mW; setup +2.8 ps; hold -9.9 ps (func, FF) on the input registers
   * - one gate a pair of stages
     - gates of 52 registers
     - hold -10.9 ps (shift, FF), input registers
   * - one gate a stage
     - gates of 24 registers, repair as in release 1.1
     - 6.85 mW; setup +5.4 ps; hold -2.0 ps (shift, FF), 16 input registers
   * - hold repair at the fast corner alone
     - the mode repair, one corner
     - it sized the core reset's input buffer down; setup -93 ps in the flow's own report; not run further
   * - the same, padding only
     - no sizing, delay cells allowed
     - setup -30.4 ps (func, SS) on 46 inputs, the delay cells being too coarse
   * - RVT input registers
     - the input step, flop swap alone
     - hold -1.5 ps (func, FF), 25 input registers
   * - RVT and a ladder of delay cells
     - margins 3 and 0 ps, then 3 and -4 ps
     - hold -0.36 ps (func, FF), 3 and then 1 input register
   * - the same
     - margins 3 and -5 ps, then 1 and -5 ps
     - setup -0.13 ps (func, SS), 1 input register; hold +1.5 ps
   * - the same
     - margins 0 and -5 ps, commit ``805fd8a``
     - pass: setup +0.3 ps, hold +1.5 ps

Open
----

 * The partition's core inputs have little to spare (setup +0.5 ps, hold
   +1.3 ps), see Figures above. The margins of the input step rest on the
   offsets between the flow's timing and sign-off's that these builds
   showed (2 ps for hold, 5 to 6 ps for setup), which a later change of the
   tree can move.
 * In scan shift the block's chains are about 146 cycles shorter, so the
   chip's test program must take the new lengths (integration notes, Scan).
   In function no port changed: every partition bench run passes as
   locked, with the loop at 11 cycles, the tone latency at 29 and LO to
   output at 17, as in release 1.1.
 * The changed top's hold rests on an SRAM path with a typical-only view,
   and every block figure that holds the SRAMs is an estimate.
 * The placed power step reads the clock network without a tree, so its
   placed figures compare designs placed against placed, not against
   routed ones.
 * On the partition one of the 30 mutants at seed 11 survives the bench;
   the equivalence checker proved it equal to the original
   (``tools/mutant_proofs``, ``cordic_last_angle_down``). The changed
   top's mutants are drawn over the whole block, and on release 1.2's RTL
   six survive (four of all, two of control; release 1.1 had five), three
   of them in the new delay line's marker flags (signoff_05). They stay
   open, without a proof or a test.
 * The DRC deck ran on the windows that sign-off draws by default, not on
   the whole layout.
