eco_01: release 1.1 as an ECO on the routed top
===============================================

Release 1.1 adds the sticky ``ALIGN_LOST`` (``STATUS`` bit 5) and the
8-bit ``ALIGN_LOSS_COUNT`` (register 0x13) to the configuration port of
the top. The RTL of release 1.0 stays frozen, and the change is a patch in
``eco/`` that ``make eco`` applies to a copy of the sources. The ECO runs on
the routed top of release 1.0 (``build/brc_top/finish/6_final.odb``), and
the eight partitions are not touched. These figures come from the build of
commit ``7c6e23f``.

How the patch was found
-----------------------

The copy is synthesized with the top's settings, and
``scripts/eco_patch.py`` compares the two syntheses. Registers, clock
gates, macros and ports keep their names in both, so they are the common
ground. Both netlists were simulated on the same random values of every
register output, 32 rounds of 65,536 patterns with a bias drawn for each
register. Eight register inputs differ, the D pins of
``u_cfg_port.out_data[7:0]``, and nine registers are new. A first try with
2,048 patterns found none of the eight, since they differ only when a top
read of 0x10 or 0x13 is issued.

The new cones are copied from the patched synthesis down to nets whose
values the released synthesis has too, on a gate that the released layout
still holds. The synthesis restructured the whole read multiplexer, so
cutting only where the structure matched left 263 gates, and cutting where
the values matched left 203. A false match would make the patched netlist
wrong, so the make stage proves the released synthesis with the patch
applied equal to the patched RTL before the layout is touched. The
equivalence checker proved it in under two minutes.

What the ECO did to the layout
------------------------------

``flow/eco/patch.tcl`` adds the 212 cells of the patch, sweeps the 149
released gates that drive nothing afterwards, takes the fill out, places
the new cells at the mean of their neighbours and legalizes them with every
start cell locked. The largest move in legalization was 6.1 um. Each new
register becomes a scan flop on the clock leaf of the nearest
configuration-port register whose leaf has room under the fanout limit of
24, and is stitched into the chain just ahead of it. All nine went into
chain 4, which is nine flops longer. The count's eight registers load
through an enable, as the overflow count does, and the sticky bit reloads
in every cycle like the five released sticky bits. The nets whose pins changed lose their
wires and are routed again, 726 of them, and the detailed router left no
violation. ``flow/eco/repair.tcl`` then repairs on the extracted wires with
only the ECO's nets and cells free: setup, slew and capacitance in the
functional mode, then hold in shift and in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells added
     - 271: 203 gates and 9 registers of the patch, 59 buffers of the repair
     - sign-off ``frozen`` (``cells_added``)
   * - cells removed
     - 149, the released gates of the old read-data cones
     - ``cells_removed``
   * - cells resized, cells moved
     - 0 and 0 of the start cells (the repair sized 9 new cells for slew and 4 for setup, 2 of those by threshold)
     - ``cells_resized``, ``cells_moved``
   * - nets rerouted
     - 993 by sign-off's count: the 726 whose pins the patch changed, the nets of the repairs' buffers and resized cells, and any net whose wires the detailed router changed while it cleared its violations
     - ``nets_rerouted``
   * - hold buffers added
     - 0; the hold repair found no ECO path under its margin in either mode
     - the repair's logs
   * - cells after routing, without fill
     - 34,704 (release 1.0: 34,582)
     - project check, utilization
   * - center region, routed
     - 54.6% (release 1.0: 54.5%)
     - project check, utilization

The 59 buffers come from the repair of slew and capacitance, which found
five slew misses and one long wire, and also sharpens the edges of nets
that pass into or over the partitions and the SRAMs, as in the released
flow (tools/README.rst gives the router's message). The first
build without that repair failed setup by 34.7 ps at
``u_cfg_port.out_data[5]``, because a released inverter on the decode of
``packet_target`` took ten loads with the new cones and reached 108 ps of
slew at the slow corner, and the copied gates were the synthesis's weakest
sizes. The repair splits such loads with a buffer, since a released gate
keeps its size and place.

Sign-off on the changed top, in the run that wrote its record rows::

  PASS  frozen       7 of 7 items passed, 170 s
          note: placement: frozen.except allows 149 changes
          note: clock_tree: frozen.except allows 9 changes
  PASS  equiv        6 of 6 items passed, 226 s
  PASS  electrical   19 of 19 items passed, 361 s
  PASS  slack        42 of 42 items passed, 363 s
  PASS  routing      6 of 6 items passed, 629 s
  PASS  goals        4 of 4 items passed, 0 s
          note: nets_rerouted = 993, with no bound
  figures: cells_added=271 cells_removed=149 cells_resized=0 cells_moved=0
           setup_slack_ns=0.005021 hold_slack_ns=0.002125

Timing before and after
-----------------------

Sign-off's slack on the released top (``signoff run signoff/brc_top.toml
--only slack`` on the unchanged layout of release 1.0, which gave the
release run's figures again) and on the changed top (``--only`` run with
``--record`` on the build above):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0 (ps)
     - setup 1.1 (ps)
     - hold 1.0 (ps)
     - hold 1.1 (ps)
   * - func, SS
     - +5.0
     - +5.0
     - +5.1
     - +4.2
   * - func, TT
     - +47.0
     - +47.0
     - +8.1
     - +7.4
   * - func, FF
     - +65.3
     - +65.3
     - +1.2
     - +2.1
   * - shift, SS
     - +875.3
     - +875.3
     - +23.0
     - +22.6
   * - shift, TT
     - +881.2
     - +881.2
     - +12.5
     - +12.5
   * - shift, FF
     - +882.7
     - +882.7
     - +1.2
     - +2.1

The setup columns give the worst of sign-off's setup, recovery and output
setup items for each mode and corner, which in the shift mode is the
recovery of ``acq_rst_n`` (the shift mode's worst setup item itself reads
+992 to +1,034 ps in 1.1); the hold columns give the worst of its hold and
output hold items. The worst setup path is the same in both, ``comp_ready`` to
``u_out_fifo.out_data[242]`` at +5.0 ps. The worst hold moved from
``wdata_in[18]`` of the third SRAM (+1.2 ps) to ``wdata_in[28]`` of the
same SRAM (+2.1 ps). ``wdata_in[18]`` itself went to +3.8 ps, because its
launching register ``u_synth_filter.composite[146]`` hangs on clock leaf
126, which took three of the new registers, and now switches about 1 ps
later. So the ECO gave away none of the worst setup or hold margin. We
compared every endpoint of the two runs (``sta.tsv`` of each mode and
corner), and these lost slack:

.. list-table::
   :header-rows: 1

   * - endpoints
     - before
     - after
     - cause
   * - ``u_cfg_port.out_data[7:0]`` and other registers of the configuration port, setup
     - +139 ps and more
     - +23.8 ps at worst (``out_data[3]``, func SS)
     - the ECO's own paths, through the new read multiplexer
   * - fusion product registers, setup (9 of them under 50 ps)
     - +54.9 ps
     - +45.7 ps at worst (``u_fusion.product_low[0][14]``, func SS)
     - the weight registers that feed the fusion now also drive the new cones
   * - the top's input registers from the partitions (``sample_in``), hold
     - +5.1 ps (func SS), +23.0 ps (shift SS)
     - +4.2 ps, +22.6 ps
     - the core_clk tree's top branch arrives 0.9 ps later with nine more sinks and three rerouted leaf nets
   * - scan inputs of ``rdata_in`` and a few more, hold
     - +20.1 ps (FF)
     - +14.9 ps at worst (``rdata_in[185]``, SI)
     - these registers' outputs also feed the new cones, and the repair split their nets with a buffer, so the scan link on the same net sees less load and arrives earlier

Flat timing over the strip reads setup +2.3 ps as before and hold +1.7 ps
against +1.3 ps.

Checks
------

* The make stage's proof: the released synthesis with the patch equals the
  patched RTL.
* Sign-off on the changed top: equivalence with the resynthesized patched
  RTL (6 of 6), frozen (ports, pins, pin order, outline, placement and
  clock tree; 149 removals and 9 new clock sinks allowed by name, with the
  reason), electrical 19 of 19 after the leaf fix below, slack 42 of 42,
  gate-level simulation 24 of 24, and the goals ``cells_added`` at most
  400 and ``cells_moved`` 0.
* ``make checks-eco``: scan shift through every chain with the new
  lengths, no unknown after reset in the four registers read, flat timing,
  clock trees, Gray spread, utilization and the netlist bench with the
  patched bench, all passing (Project checks document, Release 1.1).

Two faults were found on the way. The first stitching put seven new
registers on one clock leaf, whose fanout reached 28 against the limit of
24, and sign-off's electrical check failed on it. The stitching now takes
the nearest register whose leaf has room. The chain report that the ECO
rewrites counted each lockup latch as a flop, and the scan check failed on
the report, not on the chains; the count is now kept by adding one for
each new register.

No rerouted net broke a rule: each of the four routing sessions (the patch
and the three repairs) ended with no violation, after 161 at worst in an
early iteration, and sign-off's routing check passed. The kit has
no antenna rules. DRC and LVS of the changed top run in the release run.

What is open
------------

* Hold on the paths from the partitions into the top is 0.9 ps thinner at
  the slow corner than in release 1.0, still over 4 ps. The fusion's
  products lost up to 9.2 ps of setup and keep 45.7 ps.
* The 59 buffers of the ECO's repair and the 993 rerouted nets are more
  than the change needs at its smallest. A patch that reused more of the
  released read multiplexer would touch fewer nets; the synthesis of the
  copy rebuilt that multiplexer, and no net of it matched by value.
