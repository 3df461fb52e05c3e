signoff_02: both levels signed off
==================================

After the fixes of signoff_01 and the bench changes of commit ``5003d08``,
the partition and then the top were run whole on the layouts of route_04
and top_route_04, which ``make`` builds from that commit.

::

  SIGNOFF PASS brc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS brc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 25 min 44 s and the top's 88 min 58 s on four
threads. The top's run was made with ``--record``, which wrote its figures
into ``runs/signoff.csv``, so its record check had nothing to compare with.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS, both modes, SS to FF
     - +4.2 ps (func, SS)
     - +8.8 ps (func, SS)
   * - hold WNS, both modes, SS to FF
     - +3.6 ps (shift, FF)
     - +5.6 ps (shift, FF)
   * - clock skew over the level's own registers
     - 53.6 ps
     - 97.3 ps
   * - static IR drop
     - 0.18% (1.2 mV) at 9.84 mW
     - 1.66% (11.6 mV) at 140.5 mW, fed at the bumps
   * - DRC violations beyond a stock block's
     - 0 (17,117 stock markers)
     - 0 (86,803 stock markers)
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.2%, 98.8%
   * - mutants, all and control
     - 96.7%, 90.0%
     - 86.7%, 95.0%
   * - cells after routing
     - 24,395
     - 41,278

The top's clock skew counts its own registers only, the synchronizers'
early taps included. Over every sink of the nine pieces the project's
clock check reads 94.8 ps for core_clk (top_route_04).

What is still weak
------------------

The sign-off mutant check passes at its default draw on both levels. At
other draws the partition reaches 29, 25 and 28 of 30 (seeds 12, 11 and
13) and the top 27, 30 and 27, so the partition misses the bar of 26 at
seed 11. The five survivors there change only the derotator's stage flags,
the integrator's tag bits and the CORDIC's constant bits in ways that no
port can show (a zero sample or coefficient gives 0 whatever the flag
says, the tag is read exactly 16 cycles after it is loaded, and the
changed constant bits cannot reach bits 19 to 4 of the angle). No test
catches them, and the design was not changed for them.

The benches also leave these open: the workload compares only the case's
2,736 words of its 8,192-word window, the end of FIFO writes when
alignment is lost is not given by the specification and so not checked,
mid-traffic lane resets at the top cover bands 0, 2 and 7, and several
tolerances (throughput, occupancy ranges, stream restart slack) are loose.
The top holds 7,448 hold buffers, most of them on scan links between
leaves of its core_clk tree, which a reorder of the chains by clock leaf
would remove. None of these fails a check.
