eco_02: CORR_HOLD as a metal-only ECO on the partition, release 1.3
====================================================================

Release 1.3 adds ``CORR_HOLD``, bit 4 of a band's ``HARMONIC`` register,
which holds the band's rotation coefficient while the reference tone is
off (specification, Holding the correction). It is made in metal alone on
the routed partition of the base (spares_01): the base masks are kept, and
spare cells that the base already holds are rewired. The RTL and bench
changes are patches in ``eco/``, and ``make brc_band_eco-final``
(``flow/band_eco.mk``) builds the changed partition from the base's
finished database. The figures come from the build of commit ``f316832``.

The patch
---------

The RTL patches (``eco/brc_band_cfg.patch``, ``eco/brc_derotator.patch``,
``eco/brc_band.patch``) give the bit its own shadow and active registers on
the ungated clock with an enable, since spare flops stand on ungated
leaves, add it to ``HARMONIC``'s parity and read answer, and take
``lo_valid & ~corr_hold`` into the derotator's first stage valid. The
partial sums keep ``lo_valid`` on their clock gate, because nothing reads
them without that valid, which keeps the derotator's change to one gate.

The edit script ``flow/band_eco/corr_hold.tcl`` is that change in gates.
It finds the base's nets by the register and clock gate pins on them and
takes for each gate the free spare of its kind nearest to the pins that it
serves. The registers' QN pins carry the complement, so most of the logic
works on inverted values.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - cluster
   * - shadow register: the write's bit 4 on the shadow clock gate's enable, 0 in reset
     - flop, OR2, INV, AOI22
     - ports
   * - shadow parity: the old parity input XNOR the new bit
     - XNOR2
     - ports
   * - active register: the shadow on the active clock gate's enable, 0 in reset
     - flop, OR2, INV, AOI22
     - ports, derot
   * - parity check: the active parity bit's only reader (a full adder's carry input) takes it XNOR the active hold bit
     - XNOR2
     - cfg
   * - derotator: ``partial_valid``'s D AND the active bit's complement
     - AND2
     - derot
   * - read answer: a decode of 0x01 and 0x09 from the address registers, the shadow or active bit by address bit 3, ORed into ``cfg_rdata[4]``'s D
     - NAND4 (2), NOR2 (2), INV, AO22, OR2
     - cfg, ports

.. list-table:: Spares of the partition after the ECO (``scripts/check_spares.py`` against the base)
   :header-rows: 1

   * - cluster
     - placed
     - used
     - left
   * - ``ports``
     - 19
     - 8
     - 9
   * - ``cfg``
     - 32
     - 7
     - 22
   * - ``derot``
     - 19
     - 3
     - 14
   * - the six others
     - 19 each
     - 0
     - 17 each
   * - all
     - 184 (19 of them ties)
     - 18
     - 147

The ``ports`` cluster gave both flops, since it stands between the input
registers of ``access_*`` and the band settings, and the ``cfg`` cluster's
four flops stay free.

Routing only what changed
-------------------------

The stage reads the finished base, applies the 77 edits, and routes the
nets whose pins changed while every other net is held as special wiring,
with its exact shapes, and gets its own wire back unchanged afterwards.
A trial of 50 reconnections on release 1.2's partition showed that a plain
incremental route moves neighbouring wires (a pin-access via and an M4
line end of two untouched nets), which the holding avoids; the 11 clock
nets with a non-default rule stay ordinary, since held as special wiring
they lose their wider spacing. The router's own report, a fresh rule check
and the wiring check found nothing, and every net is routed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (the comparison and sign-off's ``frozen``)
   * - nets rerouted
     - 42: 16 new nets, 17 nets of the base that gained or lost a pin, the two spare flops' scan links, and 7 tie nets that lost a pin
   * - nets whose wire changed but whose pins did not
     - 0
   * - LEF
     - the base's, byte for byte (the project's abstract check passes)
   * - time of the stage
     - the edits and routing seconds, the final report, GDS and comparison about 2 minutes, the views under a minute

Masks
-----

The comparison (``scripts/band_eco_compare.py``) reads both GDS files
layer by layer. Every layer of the base below M1 is unchanged, fill and
cells included, and so is M1: each new via lands inside an existing pin
shape.

.. list-table::
   :header-rows: 1

   * - mask
     - changed
     - reason
   * - FEOL, V0, M1
     - no
     - no cell changed, and every landing lies within a pin
   * - V1, M2
     - yes
     - the pin access of every reconnected pin (42 nets)
   * - V2, M3
     - yes
     - the local routes within and between the clusters (42 nets)
   * - V3, M4
     - yes
     - 30 nets that leave their cluster, between the ``ports``, ``cfg`` and ``derot`` clusters and the base registers
   * - V4, M5
     - yes
     - 15 nets on the longer spans between the three clusters and the base registers, which the router took up to M5, such as the address decode and the active bit

So the ECO pays eight masks (V1 to V4, M2 to M5). A change that stayed
within one cluster might have kept V4 and M5. The spares of this change
lie in three clusters, and the active bit reaches the parity check, the
read answer and the derotator.

Proofs and checks
-----------------

``signoff run signoff/brc_band_eco.toml`` in a whole run (20 min, with
``--record``, which wrote the configuration's first rows): SIGNOFF PASS,
28 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``brc_band``)
     - changed partition (``brc_band_eco``)
   * - setup, hold WNS
     - +5.8 ps, +4.0 ps
     - +5.7 ps, +4.0 ps
   * - power at the workload, typical
     - 6.905 mW
     - 6.906 mW (goal 8.84)
   * - static IR drop
     - 0.170%
     - 0.170%
   * - wire length
     - 84,054 um
     - 84,454 um
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (goals at most 0)
   * - nets rerouted
     -
     - 42
   * - mutants of the patched RTL, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.65%, 99.5%
     - 99.65%, 99.5%

The one mutant that survives in both is the CORDIC mutant that
mutant_proofs_01 proved to change no port; no patch touches that module.

* Sign-off's ``equiv`` proves the changed partition's netlist equal to the
  synthesis of the patched RTL: 86 of 86 outputs, 4,808 of 4,808 register
  next states, clocks and resets (the two spare flops paired with
  ``shadow_corr_hold`` and ``active_corr_hold``). ``frozen`` passes on the
  base's routed DEF: ports, pins, pin order, outline, base layers and the
  clock tree.
* The equivalence checker of the flow gave no answer on the changed
  netlist against the patched RTL: INCONCLUSIVE after 508 s with the
  patched synthesis's stages as hints, and after 13 minutes with the
  base's. It found no partner for the active register and left 1,124
  registers of the reference unresolved. The stage therefore leaves the
  proof to sign-off, whose ``equiv`` and ``rtl`` checks run in every sign-off
  of the changed partition.
* The flow's final report of the changed partition equals the base's to
  0.1 ps (func: setup +1.2 ps slow, hold +3.1 ps fast in the flow's view).
* ``make checks-eco``: the scan shift through all eight chains of the
  changed partition passes with both used spare flops in them (602 or 603
  cycles), and through the block's chains (5,383 to 5,392 cycles); no
  control output is unknown after reset on the changed netlist; clocks,
  Gray spread, SLVT share, spares, abstract and the top's netlist bench
  pass. Flat timing fails hold in scan shift by 0.9 ps at the top's input
  ``cfg_in_data[0]`` (below).

The bench
---------

The patched model and bench (``eco/brc_model.patch``,
``eco/brc_band_tb.patch``, ``eco/brc_tb_case.patch``,
``eco/gen_cases.patch``) add four partition runs: ``hold`` (set and clear
in mid-traffic, bit-exact against the model, with markers every 33 words
so that the first held window's ``lo_valid`` comes 1 and 15 cycles after
the commit, and the check ``coefficient_at_window``), ``hold_commit``,
``hold_parity`` and ``hold_reset``. Sign-off takes at most twelve runs, so
the patched design runs eight of the base's tests in pairs. On the patched
RTL every run passes, the mutants give 29 of 30 and 20 of 20 (the survivor
is the CORDIC mutant proved in mutant_proofs_01) and coverage is 99.65% of
lines and 99.5% of branches. Each hold run fails on its deliberate fault in
``tests/cases/corr_hold_faults``. A fault that reads the active bit one
cycle early passes every run: slots start on even samples, so no commit
lands in the cycle of a ``lo_valid``, and no port can show it.

What is open
------------

* Flat timing, hold in scan shift at FF: -0.9 ps at ``cfg_in_data[0]``
  into the top's ``u_cfg_port.in_word[0]``, -0.6 ps at ``cfg_in_data[14]``
  and -0.3 ps at ``band1_lane_valid`` into ``u_band1``'s lane register;
  release 1.2 had +2.6 ps. The partition's scan clock tree of the base
  came out 10 ps shorter at FF than release 1.2's (the tree builder put no
  buffer ahead of the scan_clk port buffer this time), so the block's
  mean scan_clk arrival, from which the top's input budgets count, moved
  earlier, while the top's own repair sees only its own registers. The
  metal ECO does not touch these paths. The fix belongs to the top.
* The changed top with the changed partition's views
  (``signoff run signoff/brc_top_eco.toml --record``, 91 min) passed 29
  checks, LVS and DRC of the block with the changed partition among them,
  with the same setup (+11.4 ps) and hold (+2.3 ps) as on the base. Its
  levels check failed: the ECO stage ran again after the partition's
  sign-off, since its key follows ``flow/band_eco.mk``, which the stream
  merge of the shipped top had just been added to, and wrote the
  partition's GDS anew, so no run of the partition had judged that file.
  Without a judged partition run the block's power counts only the
  partitions' Liberty (59.7 mW, an estimate), so the rows of
  ``runs/signoff.csv`` for ``brc_top_eco`` are taken from the base's run,
  whose figures this run repeats but for power. The release run signs off
  the partition and the top on the same files in one pass.
* No release run of 1.3 has been made.
