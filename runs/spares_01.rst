spares_01: the base of release 1.3, with spare cells
====================================================

Release 1.3 starts from a base that a tape-out would use: release 1.2's
RTL, rebuilt with spare cells at both levels, so that a later change can be
made in metal alone. The base holds two more changes of the layout flow,
both made to win back the partition's input timing that release 1.2 had
lost. The figures come from the build of commit ``f316832`` (the flow of
``1e412fa``), the sign-off runs ``brc_band`` and ``brc_top_eco-base`` on it
(``make signoff-base``) and ``make checks-eco`` on the same build, with the
changed partition of eco_02 in place of the base partition where the
checks take what ships.

Spare cells
-----------

The plan is in the specification's Spare cells section. A step after
global placement (``flow/spare_cells.tcl``) makes the clusters on the
median place of each unit's registers, ties every gate input to the
cluster's own tie cells, leaves the outputs open and hangs the spare flops
on their domain's clock root, so that the tree builder puts each on its
nearest leaf and the stitch takes them into the chains.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells (flops, ties)
     - area
     - share of the level's cells
   * - partition
     - 9
     - 184 (28, 19)
     - 25.4 um2
     - 0.88%
   * - top
     - 6
     - 104 (13, 12)
     - 13.8 um2
     - 0.33%

``scripts/check_spares.py`` found every spare placed, unchanged and within
its cluster at both levels, and every gate and tie marked dont_touch. The
largest tie net holds 24 pins, the fanout limit.

What the spares cost
--------------------

.. list-table:: Partition, sign-off on the routed base
   :header-rows: 1

   * - figure
     - release 1.2
     - base of 1.3
   * - cell area
     - 3,467.3 um2
     - 3,504.9 um2 (+37.6, of it 25.4 of spares)
   * - placed, routed utilization
     - 56.1%, 57.6%
     - 56.5%, 58.2%
   * - power at the workload, typical
     - 6.898 mW
     - 6.905 mW (leakage +0.003 mW)
   * - static IR drop
     - 0.148%
     - 0.170%
   * - wire length
     - 83,041 um
     - 84,054 um
   * - clock slew at the pins, typical
     - 31.9 ps
     - 46.9 ps (limit 60)
   * - scan flops a chain
     - 598 or 599
     - 602 or 603

The top's placed utilization rose from 51.8% to 52.2%, over its target of
52%. Its spares are 13.8 um2, 0.13 points. The rest, 29 um2, is repair:
timing-driven placement buffered and sized more against the new partition
views (rebuffer cells 707.7 to 723.4 um2, the synthesized cells 3,745.9 to
3,759.1 um2), with 0.3 points of it seen already in a build with the new
partition and no top spares. It stays open (signoff/pending).

The partition's core inputs
---------------------------

Release 1.2 met the partition's core inputs with +0.5 ps of setup and
+1.3 ps of hold. Their budgets count from the register nearest the mean
clock arrival, which the delay line's 48 clock gates hold about 40 ps
later at SS than an ungated leaf. Three attempts were made, each on
release 1.2's placement, judged by sign-off's slack check alone:

.. list-table::
   :header-rows: 1

   * - attempt
     - setup
     - hold
     - what limited it
   * - release 1.2
     - +0.5 ps
     - +1.3 ps
     - RVT flops swapped in for hold
   * - 1: input registers on ordinary leaves, not on early taps
     - +1.1 ps
     - -7.2 ps
     - a leaf buffer scales less between the corners than the clock gates behind the mean, so the registers came 18 ps late at FF and 30 ps early at SS
   * - 2: LVT flops kept, the delay ladder longer (HB2xp67)
     - +2.9 ps
     - +1.7 ps
     - ``algn_go``'s and ``algn_hunt``'s registers stood 30 um from their pins, so their window was 10 ps
   * - 3: as 2, with the input registers put at their pins after global placement, a buffer that feeds several registers on the ladder too, and hold aimed 2 ps higher
     - +5.1 ps
     - +3.2 ps
     - ``core_rst_n``'s five reset registers share one buffer, whose ladder steps are 2 to 3 ps at FF

Sign-off times a corner a session, so a register that is short of hold at
FF needs about 2.5 ps at SS for each ps it gains. The RVT flop that release
1.2 swapped in gives about 5 ps of hold for 20 ps of setup, the ladder 2
to 3 ps for 5 to 7, so the ladder alone goes further. The base takes
attempt 3, and on the base with spares sign-off gives setup +5.8 ps and
hold +4.0 ps, past release 1.1's +4.1 and +3.8 ps. The input step made no
change there, since every input already met 2 ps of hold in its own view.

Sign-off of the base
--------------------

``brc_band``: SIGNOFF PASS, 28 checks passed, record 18 of 18 within 2%
of release 1.2's rows (23 min). Setup +5.8 ps (func, SS), hold +4.0 ps
(shift, FF), power 6.905 mW, IR drop 0.170%, equivalence and the RTL check
pass with the spare flops in the chains.

``brc_top_eco-base`` (the changed top of release 1.1, replayed on the
base top, with the base partition's views): 30 checks passed, drc and
mutants included (80 min), and the record check failed, because no row of
``runs/signoff.csv`` named this configuration before the run. The rows are
now written from this run's figures, and the next run of the base top
checks them.

.. list-table:: Changed top on the base, sign-off
   :header-rows: 1

   * - figure
     - release 1.2
     - base of 1.3
   * - setup WNS
     - +13.3 ps
     - +11.4 ps, the output FIFO's write Gray pointer into its synchronizer (a crossing bound)
   * - hold WNS
     - +1.7 ps
     - +2.3 ps, a spare flop into the next register's scan input (shift, FF)
   * - power at the workload, typical
     - 114.9 mW
     - 115.0 mW (goal 131.0 mW)
   * - static IR drop
     - 1.84%
     - 1.85%
   * - cell area
     - 4,636.8 um2
     - 4,611.6 um2
   * - the ECO of release 1.1: cells added, removed, moved; nets rerouted
     - 269, 145, 0; 994
     - 282, 145, 0; 979
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (3 and 1 more proved equivalent by sign-off)

Setup at the top lost 1.9 ps. The worst end is now the write Gray
pointer's bound into the ``acq_clk`` synchronizer, beside which the FIFO's
spare cluster stands (it is placed on the FIFO's pointers and
handshakes). We did not trace how much of the loss comes from the spares
and how much from the rebuild's placement.

What is open
------------

* The top's placed utilization is 52.2%, against 52%.
* The flat timing check fails hold in shift mode at FF by 0.9 ps (see
  eco_02), from the partition's shorter scan clock tree in this build.
