place_05: outlines sized for the placed design, scan chains mended
==================================================================

This run took both levels from synthesis through detailed placement with
outlines that allow for the growth of placement, and with the scan stitch
mended at synchronizers and clock domain changes. Both levels now hold the
floorplan check and meet core_clk at placement.

Utilization
-----------

The outlines were sized for the synthesized area, with every flop counted
as the scan flop that replaces it. Placement adds tap cells, port buffers,
lockup latches and repair, and at the top it also sizes up the center logic
and buffers the long wires to the partitions. In place_04 this took the
partition from 3,324.6 to 3,513.5 um2 (5.7%) and the top from 3,484.8 to
4,601.7 um2 (32.1%), so the placed partition ran at 0.609 and the center
region at 0.650::

  FAIL  utilization    center region: 5538.0 of 8526.4 um2 is 0.650 (target 0.52, allowed 0.47 to 0.57)

The strip's settings now carry these two growth factors (1.057 and 1.321),
and the strip height, the partition's width and the center region's width
are all worked out from the synthesized area times the growth. The
partition's outline grew from 59.400 x 97.200 um to 61.128 x 99.360 um, the
center region from 87.696 to 107.568 um wide, and the die from
581.904 x 100.440 um to 615.600 x 102.600 um, an aspect of 6.00. Channels
stay at 2.16 um. The placed figures landed on the targets::

  PASS  utilization    partition core: 3514.0 of 6073.7 um2 is 0.579 (target 0.58, allowed 0.53 to 0.63)
  PASS  utilization    center region: 5524.3 of 10690.3 um2 is 0.517 (target 0.52, allowed 0.47 to 0.57)

The growth was nearly the same on the larger outlines (3,514.0 and
4,588.0 um2), so the factors need no second pass.

Scan chains
-----------

The stitch kept a chain from ending on a synchronizer's first stage only
where that flop took its data straight from a flop of another domain. In
the partition an inverter sits between the read pointer's Gray register and
``u_elastic_buf.u_sync_rd_gray.stage1``, so the test missed it and a chain
could end there. Its lockup latch then loads the first stage, which sign-off
fails, since a first stage must feed its second stage and nothing else.

The first stages are now known by the synchronizers' names, set per level
in the flow's settings (``SCAN_SYNC_FIRST_STAGES``), and the structural test
traces through buffers and inverters as a second guard. A name pattern
that matches no flop stops the stitch. The chains also changed clock domain
inside one chain with no latch (partition chain 5, core to rx, and top
chain 6, core to acq). Each chain is now cut into runs of one domain, every
run ends in a lockup latch on its own clock, and no run ends on a first
stage. Chains of one domain each would need no such latch, but the
partition's 3,286 and 1,651 flops split 5 to 3 give chains of 657 and 550
flops, outside the 10% balance, and the top's 809 acq_clk flops fit no
share of eight chains. Each level
now has eight chains and nine lockup latches.

Sign-off's ``crossings`` and ``structure`` checks were run on both placed
netlists, each copied for the run to the path of the final DEF and removed
afterwards. Both passed (7 of 7 items each, nine latches listed). The
partition's ``rtl`` check also passed on it (6 of 6 items in 464 s, with 334
of 14,904 compare points resting on random cycles).

Figures
-------

Timing is at SS with derates of 0.95 and 1.05 and ideal clocks, in the
functional mode. Hold is at FF.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - place_04
     - place_05
   * - partition
     - outline (um)
     - 59.400 x 97.200
     - 61.128 x 99.360
   * - partition
     - placed cell area (um2), utilization
     - 3,513.5, 0.609
     - 3,514.0, 0.579
   * - partition
     - core_clk WNS (ps)
     - 16.5
     - 23.9
   * - partition
     - worst hold (ps)
     - -9.5
     - -2.9
   * - top
     - die (um)
     - 581.904 x 100.440
     - 615.600 x 102.600
   * - top
     - center region width (um)
     - 87.696
     - 107.568
   * - top
     - placed cell area (um2), utilization with SRAMs
     - 4,601.7, 0.650
     - 4,588.0, 0.517
   * - top
     - core_clk, acq_clk WNS (ps)
     - -15.2, 89.3
     - 4.0, 76.7
   * - top
     - worst hold (ps)
     - -10.4
     - -10.4

No clock misses at placement. The rx clocks keep more than 870 ps at the
top and 773 ps in the partition.

Equivalence
-----------

The register-by-register proof of the CI placement against the RTL gave no
answer (exit code 2): the checker reports that the output ``algn_ready``
differs with registers that no name pairs, and names no register. It gives
the same answer on the synthesized netlist alone, also when synthesized
flat, so neither the layout nor the separate CORDIC build causes it. The
register names of both sides agree one to one, clock gates included. The
same netlist with the registers left free, not paired one to one, was
proved equal in 12 s. This stays open.

CI
--

``make -k ci`` in a clean clone, on 4 threads, took 458 s. It failed on two
steps. The top's early sign-off fails its ``sdc`` check, because the shift
mode's port delays are 3 ns where the sign-off configuration asks for at
least 4 ns::

  FAIL  sdc          30 of 32 items passed, 112 s

The equivalence gave no answer, as above. Sign-off's design and bench
checks, the partition's placement checks, its early sign-off and the
floorplan check passed. The lock check had nothing to compare in the clone,
which has no locked files beside it. In the working tree, where the partition's views
exist, the top's early run also fails ``constrained``: the functional
mode's false paths to the partitions' ``scan_in`` override the crossing
bounds on the chain links into and between the partitions (for example
``band0_rx_clk`` to ``band1_rx_clk`` at ``u_band1/scan_in[6]``, 15 pairs of
clocks in all).

Not run
-------

Clock tree synthesis, routing, sign-off beyond the checks named above, flat
timing and a scan shift simulation were not run. On 4 threads, ``make all
pictures`` took 125 s from the floorplans on, with synthesis unchanged.

Synthesis taps
--------------

``SYNTH_TAPS`` stays at 2. At 2 taps the placed design holds 203,977
standard cells (eight partitions of 21,612 and the top's 31,081), already
4.6% above the planned 195,000. A third tap adds one constant product a
branch and part (16 shift-and-add products and their sums) to the top,
so 3 taps can only move the total further from the plan. The top's own
logic is 64% over its planned 19,000 cells after placement, mostly repair
buffers on the long wires to the partitions (its synthesized count is
20,799), and the partition is 2% under its planned 22,000.
