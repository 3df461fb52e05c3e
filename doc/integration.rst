Integration notes
=================

The band recombiner is one hard block, ``brc_top``, of 606.96 x 102.6 um.
The chip places four of them, one per scope channel, each between the PHY
row to the south and the acquisition memory controller to the north.
Inside the block, eight band partitions (``brc_band``) stand in a row, four
on each side of the top's center region, which holds the fusion, the
inverse DFT, the synthesis filter and the output FIFO with its four SRAMs.
Ports and registers are given in the Interface document, and the boundary
between the two levels in the Partition interface document.

This is release 1.4. Release 1.1 added the sticky ``ALIGN_LOST`` bit and
the ``ALIGN_LOSS_COUNT`` register to the top, release 1.2 took power out
of the partitions, release 1.3 added spare cells and the band setting
``CORR_HOLD`` (bit 4 of ``HARMONIC``), and release 1.4 lays both levels out
again from one RTL that holds those changes and the mended commit and
clear handshakes. Ports, power grid and clock structure are those of
release 1.0. The partitions are 59.832 um wide, so the block is
606.96 um long and the lane pins, the partitions' places and the bump
columns moved (see below). The scan chains have the lengths given in
Scan.

The figures below are those of release 1.4's layout (layout_06) and its
release run (signoff_06), unless a table names another run. A figure marked *estimate* rests on
the SRAM's typical-only timing view, on the SRAM power that sign-off
assumes, or on a partition abstract, as the last section explains.

Outline and pins
----------------

The sizes are those derived in the specification's Die size section.
Coordinates count from the block's lower left corner, with x to the east.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - piece
     - x (um)
     - size (um)
   * - block
     - 0 to 606.96
     - 606.96 x 102.6
   * - ``u_band0`` to ``u_band3``, placed R0
     - 0.864, 62.856, 124.848, 186.840 (west edges)
     - 59.832 x 99.36 each
   * - center region
     - 248.832 to 358.128
     - 109.296 x 99.36
   * - ``u_band4`` to ``u_band7``, placed MY
     - 360.288, 422.280, 484.272, 546.264 (west edges)
     - 59.832 x 99.36 each

The partitions and the center region span y 2.16 to 101.52 um. The eight
channels between the pieces are 2.16 um wide. The south margin of 2.16 um
holds the lane port buffers, the north margin of 1.08 um holds wires only,
and the end margins are 0.864 um.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - ports
     - edge
     - layer
     - place
   * - ``band<i>_lane_data``, ``band<i>_lane_valid``, ``band<i>_rx_clk``, ``band<i>_rx_rst_n``
     - south
     - M5
     - under ``u_band<i>``, each right below the partition pin that it drives (51 a band)
   * - ``comp_data[127:0]``
     - north
     - M5
     - over the west SRAM pair's channel, bit 0 westmost
   * - ``scan_*``, ``cfg_in_*``, ``cfg_out_*``, ``core_clk``, ``core_rst_n``, ``acq_clk``, ``acq_rst_n``, ``comp_valid``, ``comp_ready``
     - north
     - M5
     - between the two halves of ``comp_data``, in this order from west to east
   * - ``comp_data[255:128]``
     - north
     - M5
     - over the east SRAM pair's channel (349 north pins in all)
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - straps under the bumps, see Power

The west and east edges carry no signal pin. Pins sit on M5 tracks between
the M5 supply straps, at least 0.192 um apart, and the block's LEF gives
each one's place. Inside the block, signals use M1 to M7, and M8 and M9
carry supply only.

Clocks
------

``core_clk`` comes from the digitizer reference PLL and ``acq_clk`` from
the memory controller. Each ``band<i>_rx_clk`` is the clock recovered by
that band's PHY, frequency-locked to half of ``core_clk`` with any phase.
The block treats every pair of these clocks as asynchronous and bounds each
crossing as data delay at the faster period, so the chip needs no phase
relation between them. ``scan_clk`` runs only in scan shift.

Insertion and skew below are the project's clock check on the routed
netlists and parasitics, which takes the latest rising arrival at the slow
corner at every register, latch and SRAM clock pin of all nine pieces
(release 1.2, power_01, Project checks). The rx clock figures are the
worst band's.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 18 18

   * - clock
     - pin
     - tree
     - insertion, limit / measured (ps)
     - skew, limit / measured (ps)
   * - ``core_clk``, 1.125 GHz
     - north, center region
     - spine along the strip with one tap at each partition's ``core_clk`` pin, planned at 320 ps for the spine and 230 ps in a partition
     - 595 / 471.6
     - 100 / 90.0
   * - ``band<i>_rx_clk``, 562.5 MHz
     - south, among lane i's pins
     - one top buffer, then the partition's tree
     - 350 / 222.6
     - 80 / 40.5
   * - ``acq_clk``, 1.25 GHz
     - north, center region
     - north center only, held between about 150 and 230 ps
     - 350 / 145.6 to 212.8
     - 80 / 67.2
   * - ``scan_clk``, 100 MHz
     - north, center region
     - spine to each partition's ``scan_clk`` pin
     - no limit
     - no limit

The earliest ``acq_clk`` sink (145.6 ps) is a synchronizer's first stage on
its early tap. The composite outputs count from the ``acq_clk`` pin, which
is why that tree is held short.

Port budgets
------------

A budget is the time outside the block. An input delay runs from the clock
edge at its reference to the data at the block's pin, and an output delay
is the time that the receiver needs before the next edge at its reference.
The lanes and the composite port count from the clock pin, so the chip must
keep its data and that clock in this relation at the pins. Sign-off used
one value for the earliest and the latest lane arrival, so the lane bits
and their rx clock must reach the pins with matched delays. The
configuration ports count from the mean ``core_clk`` arrival at the top's
own registers. The block's Liberty views turn this into arcs against the
``core_clk`` pin.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 38 8 26 28

   * - ports
     - dir
     - budget (ps)
     - counted from
   * - ``band<i>_lane_data``, ``band<i>_lane_valid``
     - in
     - 710 for setup and hold
     - ``band<i>_rx_clk`` pin
   * - ``comp_data``, ``comp_valid``
     - out
     - 360 setup, 0 hold
     - ``acq_clk`` pin
   * - ``comp_ready``
     - in
     - 360 for setup and hold
     - ``acq_clk`` pin
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - in
     - 445 for setup and hold
     - mean ``core_clk`` arrival at the top's registers
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``
     - out
     - 445 setup, 0 hold
     - mean ``core_clk`` arrival at the top's registers
   * - ``core_rst_n``, ``band<i>_rx_rst_n``
     - in
     - 888.888 to the synchronizer, no hold
     - asynchronous
   * - ``acq_rst_n``
     - in
     - 800 to the synchronizer, no hold
     - asynchronous
   * - ``scan_in``, ``scan_out``
     - in, out
     - 800 and 888.888, no hold (unused in this mode)
     - asynchronous
   * - ``scan_mode``, ``scan_en``
     - in
     - held at 0
     - static

.. list-table:: Scan shift mode (``shift``)
   :header-rows: 1
   :widths: 38 8 26 28

   * - ports
     - dir
     - budget (ps)
     - counted from
   * - every data input, ``scan_in`` included
     - in
     - 3,000 setup, 0 hold
     - mean ``scan_clk`` arrival at the block's registers
   * - every data output, ``scan_out`` included
     - out
     - 3,000 setup, 0 hold
     - mean ``scan_clk`` arrival at the block's registers
   * - ``core_rst_n``, ``acq_rst_n``, ``band<i>_rx_rst_n``
     - in
     - 888.888 to the synchronizer, no hold
     - asynchronous
   * - ``scan_mode``, ``scan_en``
     - in
     - held at 1
     - static
   * - ``core_clk``, ``acq_clk``, ``band<i>_rx_clk``
     - in
     - held at 0
     - static

Sign-off drove every input with ``BUFx4_ASAP7_75t_L``, every clock pin with
``BUFx8_ASAP7_75t_L``, and loaded every output with 5 fF.

Constraints for a chip analysis
-------------------------------

Sign-off timed the top with ``constraints/brc_top.func.sdc`` and
``constraints/brc_top.shift.sdc``, and the partition with
``constraints/brc_band.func.sdc`` and ``constraints/brc_band.shift.sdc``,
as the sign-off configurations name them. These files, with the clocks,
environment, context and ports files that they source, are the constraints
that go with the block. They are in ps and fF. Each group of lines that
describes the world outside the block stands under a comment that begins
``chip context:``. These are the drivers of the input pins, the loads on
the outputs, the derates and the port budgets, and a chip analysis replaces
them with its own. The rest holds at the chip level too: the clocks and
their uncertainty, the bounds on the crossings and on the asynchronous
inputs, each mode's case analysis and the design rules.

Note three things when these constraints are carried into a chip analysis:

* The exceptions name the clocks (``core_clk``, ``acq_clk``,
  ``band<i>_rx_clk``, ``scan_clk``), so the clocks that reach the block's
  pins must have these names, or the exceptions must be renamed.
* The SRAM has a typical timing view only, which stands in at every corner
  with a derate of 10% where the cells take 5%. A chip analysis must keep
  at least this margin on the SRAM unless it has corner views of it.
* The port budgets take their reference from ``at_mean_arrival``, a
  procedure of the sign-off environment (``/opt/signoff/sdc.tcl``), which
  returns the clock pin of the register nearest the mean clock arrival as
  ``-reference_pin``. An analysis of the block alone without that procedure
  must name such a register itself.

``make`` copies these files into ``build/LEVEL/final/constraints``, so
that the hand-off holds the constraints that sign-off read. It also writes
``build/LEVEL/final/LEVEL_func_resolved.sdc`` and ``LEVEL_shift_resolved.sdc``
for a tool that cannot source the procedure above. These hold the same
constraints as the router's timer resolved them in one session with both
corners loaded. Compared statement by statement with the constraints as
sign-off read them in signoff_02 at each of its three corners, they differ
in two points only. Their port budgets refer to one register chosen over
both corners, where sign-off chose one at each corner, and their driving
cells name the slow corner's library at every corner. They keep no
comments, so they do not replace the constraint files.

Power
-----

The top's supply comes from bumps on its M9 straps. M8 (east-west) and M9
(north-south) hold 2 um straps of alternate rails over the whole block,
with each rail on M9 every 6.048 um, and stacked vias join them to the M5
straps of the top and of the partitions. The IR-drop figures assume the
bump plan below, which ``scripts/bump_sources.py`` turns into the feed
points of the top's sign-off configuration (``signoff/brc_top.bumps.toml``).
The chip's bump map must give each rail at least this density over the
block.

.. list-table:: Bump plan
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - rows
     - two, at y 25.65 and 76.95 um (a quarter and three quarters of the height)
   * - columns
     - 25 a row, 24.192 um apart, centered on the block, from x 13.176 to 593.784 um
   * - bumps
     - 50, 25 a rail
   * - rails
     - alternate along a row and between the rows, with VDD on the even columns (counted from 0 at the west) of the south row and on the odd columns of the north row
   * - same rail
     - every 48.384 um along a row, and 24.192 um to the side in the other row
   * - pad
     - 16 um, feeding every M9 strap of its rail beneath it at three points 6 um apart along the strap
   * - feed points
     - 150 for VDD (two straps under each pad) and 225 for VSS (three straps under each pad)

The block's LEF gives every M9 strap as a supply pin, so the bumps can be
placed on the LEF's pins. It also shows short M8 pins at the west and east
edges and the ends of the M1 and M2 rails, which the chip leaves alone.

Power is that of each level's workload test, which runs the stated
throughput, at the typical corner. The top counts each partition with the
partition's own figure. Each SRAM is counted with the power of its
typical-only Liberty at the workload plus the 4 mW that the sign-off
configuration adds for it, so every figure that contains the SRAMs is an
estimate. Release 1.2 took 2.93 mW out of each partition (power_01).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - power at the workload
     - run
   * - partition, each
     - 6.90 mW (release 1.1: 9.82 mW)
     - power_01
   * - eight partitions
     - 55.2 mW (78.6 mW)
     - power_01, eight times the above
   * - center region, SRAMs included
     - 59.7 mW (60.1 mW), an estimate
     - power_01, the block less the partitions
   * - block
     - 114.9 mW (138.7 mW), an estimate
     - power_01

The static IR-drop limit of 3% is shared between the levels, since their
drops add. A partition's drop counts from its M5 supply pins, and the top's
from the bumps down to those pins.

.. list-table::
   :header-rows: 1
   :widths: 20 15 45 20

   * - level
     - share of 3%
     - static drop, worst rail
     - run
   * - partition
     - 1.0%
     - 0.141% (0.99 mV, VSS) at 6.96 mW, fed at its M5 pins
     - signoff_06
   * - top
     - 2.0%
     - 1.67% (11.7 mV, VSS) at 116 mW, fed at the bumps (estimate)
     - signoff_06
   * - both
     - 3%
     - 1.8%
     -

Reset and start-up
------------------

The three kinds of reset (``core_rst_n``, ``acq_rst_n`` and each
``band<i>_rx_rst_n``) are active low and asynchronous at the pins, and each
leaves its domain synchronously a few cycles after the pin rises. What each
one does alone is given in the Interface document. They may be asserted
and released in any order. The registers take their reset on clock edges,
so each domain's clock must run when its reset pin rises. In addition,
``core_clk`` must run from the fall of ``acq_rst_n`` until 20 core cycles
after it rises. The output FIFO's clear takes a second acquisition reset
within that time by its guard alone, which counts only ``acq_clk`` cycles,
and a write side whose clock stopped halfway through the first handshake
would write a word that the read side then takes. ``acq_clk`` may stop
during a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - With every reset low and ``scan_mode`` and ``scan_en`` at 0, start ``core_clk``, ``acq_clk`` and the eight rx clocks.
   * - 2
     - Release the resets. The elastic buffers and the output FIFO clear through their handshakes.
   * - 3
     - Write every band's settings and the fusion weights on ``cfg_in``, and send one commit packet.
   * - 4
     - Let the lanes run with their markers. The bands align by themselves, the commit lands at the marker that ``algn_go`` releases, and composite words start to flow. The top's ``STATUS`` register shows the aligned state and each band's ready flag.

A lane whose rx reset is asserted takes the block out of alignment, whether
or not its rx clock runs. Composite words stop, and alignment restarts by
itself once the reset is released with the clock running. Settings are
kept. The top's ``ALIGN_LOST``
(``STATUS`` bit 5) stays set after such an exit, or a realign, until
software writes 1 to it, and ``ALIGN_LOSS_COUNT`` (0x13) counts the exits.
Software that takes up a stream should clear both once the block is
aligned, and then read them whenever it polls ``STATUS``: a set bit means
that the composite words since the last clear come from more than one
alignment. Release 1.0 kept no such record, so a poll there could miss a
short loss.

A PHY that stops its recovered clock must assert its lane reset. With the
clock stopped and the reset high, the band's buffer runs empty, and the
band repeats its last word without a marker flag and sets ``BUF_ERROR``, as
the Interface document gives for an empty buffer (Further rules). The block
stays aligned and composite words go on. ``MARKER_MISMATCH`` is set at the
other bands' next marker. Once the clock runs again, the band stays out of
step with the others until a realign packet or a lane reset.

Scan
----

The block has eight scan chains. Chain ``j`` runs from ``scan_in[j]``
through the top's own segment ``j`` and then through chain ``j`` of
``u_band0`` to ``u_band7`` in turn, to ``scan_out[j]``. Each segment ends
in a lockup latch on the clock of its last flop, and partition chain 5 and
the top's segment 6 have one more where they change clock domain (core to
rx, and core to acq), so each level holds nine lockup latches (place_05).
A latch passes its bit in the low half of the cycle and adds no shift
cycle. ASAP7's scan flop has only an inverted output, so a chain of an odd
number of flops returns its pattern inverted.

The lengths are those that the scan shift check measured on the routed
netlists of release 1.4 (layout_06). A top segment is the chain's length
less eight partition chains. The spare flops are in the chains, 28 in each
partition and 13 in the top, and the four clear request flops of the
two-clock buffers, which are set asynchronously, are on no chain.

.. list-table::
   :header-rows: 1

   * - chain
     - top segment (flops)
     - each partition (flops)
     - shift length (cycles)
     - returns
   * - 0, 1, 4, 6
     - 568
     - 602
     - 5,384
     - true
   * - 2, 5
     - 568
     - 603
     - 5,392
     - true
   * - 3
     - 569
     - 602
     - 5,385
     - inverted
   * - 7
     - 569
     - 603
     - 5,393
     - inverted

Shift mode has ``scan_mode`` and ``scan_en`` at 1, with ``scan_clk`` at
100 MHz. ``scan_mode`` puts ``scan_clk`` on every clock mux and holds the
reset synchronizers' outputs released, so the reset pins may change while
shifting. ``scan_en`` opens every clock gate and selects the scan inputs.
The clock muxes are plain logic, so every clock must be low while
``scan_mode`` changes.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - entering shift
     - leaving shift
   * - 1
     - stop ``core_clk``, ``acq_clk`` and the rx clocks low, with ``scan_clk`` low
     - stop ``scan_clk`` low
   * - 2
     - ``scan_mode`` to 1
     - ``scan_en`` to 0
   * - 3
     - ``scan_en`` to 1
     - assert every reset
   * - 4
     - shift on ``scan_clk``
     - ``scan_mode`` to 0, then start up as above

The registers hold shifted data afterwards, which is why the block needs
the whole start-up after a shift. The shift through every chain was
simulated on both routed netlists with ``scan_mode`` and ``scan_en`` held
at 1 throughout. The entry and exit order above follows from the clock
muxes and the reset synchronizers and was not simulated. With
``scan_mode`` at 1 and ``scan_en`` at 0, as in a capture cycle, the block
runs on ``scan_clk``, which the top's testbench shows on the RTL (run
``scan_clocks``). No mode times that state, so capture needs its own
timing analysis at the chip level.

What must not change
--------------------

* The LEF obstructs M1 to M9 over the whole outline. The chip places and
  routes nothing over the block, and reaches the M5 pins from outside the
  outline.
* M8 and M9 carry supply only, and the bumps land on the M9 straps. No
  chip wiring may cut these straps.
* The partitions use M1 to M5. The top crosses them on M6, its only
  east-west signal layer, and uses M7 for the north-south drops in the
  center region and the channels. A partition built again must leave M6
  and above free, and keep its outline of 59.832 x 99.36 um and its pins
  (M4 on the east edge, M5 on the south edge), because the strip, the
  top's pins and the bump plan are laid out around them. The east four are
  mirrored, so their top-facing pins face the center as well.
* The top's rows keep 0.216 um from the partitions' sides and stop one row
  short of their north and south edges, where the partitions' own rails
  lie. The top's M5 straps keep 1 um clear of each partition's lane pins,
  which leaves room for the lane wires that rise on M5 from the south
  ports.
* Each via stack from M5 to M8 is held to four rows of cuts, so that it
  blocks few M6 tracks. M6 ends global routing with no
  overflow only once its reserve for pin access is cut to a tenth, and
  detailed routing with no violation (top_route_05), so there is little
  M6 room to give away.

Hand-off views
--------------

``make`` writes every view of both levels into ``build/brc_band/final/``
and ``build/brc_top/final/``. The partition's views serve the top and the
top's views serve the chip. The last column names only what was run on
them: sign-off (signoff_06), the top's layout flow (layout_06) and the
project's checks on the routed layout (Project checks). Note that sign-off
reads a level's DEF, GDS and synthesized netlist, writes its own netlist
from the DEF and extracts its own parasitics, so it never reads the routed
netlists or SPEF files below.

.. list-table::
   :header-rows: 1
   :widths: 27 9 12 26 26

   * - file under ``build/``
     - level
     - corner or mode
     - holds
     - checked by
   * - ``brc_band/final/brc_band.gds``
     - partition
     -
     - the layout
     - partition sign-off (DRC, LVS), and the top's sign-off DRC and LVS, since the top's GDS holds it
   * - ``brc_top/final/brc_top.gds``
     - top
     -
     - the whole block, partitions merged in, the four SRAM cells empty (the kit's ``fakeregfile_64x64`` has no layout)
     - top sign-off (DRC, LVS)
   * - ``brc_band/final/brc_band.lef``
     - partition
     -
     - abstract for the top, with signal pins on M4 (east) and M5 (south), supply pins on M5 and M1 to M5 obstructed
     - read by the top's flow, and compared by the top's sign-off with the layout made from it and with the partition's Liberty
   * - ``brc_top/final/brc_top.lef``
     - top
     -
     - abstract for the chip, with 757 signal pins on M5, supply pins on the M9 straps (see Power) and M1 to M9 obstructed
     - nothing
   * - ``brc_band/final/brc_band_slow.lib``, ``brc_band_fast.lib``
     - partition
     - slow, fast
     - timing view, written without driving cells or derates
     - read by the top's flow and by the top's sign-off at the slow and fast corners
   * - ``brc_band/final/brc_band_typical.lib``
     - partition
     - typical
     - timing view
     - read by the top's sign-off at the typical corner (power, clock slew, timing), and by the top's flow for the top's typical view
   * - ``brc_top/final/brc_top_slow.lib``, ``brc_top_fast.lib``, ``brc_top_typical.lib``
     - top
     - slow, fast, typical
     - timing views for the chip
     - nothing
   * - ``brc_band/final/brc_band.v``
     - partition
     -
     - routed netlist
     - the project's checks (scan shift, reset, flat timing, clocks, Gray spread, netlist bench)
   * - ``brc_top/final/brc_top.v``
     - top
     -
     - routed netlist, partitions as instances of ``brc_band``
     - the same checks, with the partition's netlist linked in
   * - ``brc_band/final/brc_band_slow.spef``, ``brc_band_fast.spef``
     - partition
     - slow, fast
     - one extraction under two names, since ASAP7 has one set of RC rules
     - the project's flat timing, clock and Gray spread checks
   * - ``brc_top/final/brc_top_slow.spef``, ``brc_top_fast.spef``
     - top
     - slow, fast
     - as for the partition
     - the same checks
   * - ``brc_band/final/constraints/``
     - partition
     - func, shift
     - the constraint files that sign-off read, ``brc_band.func.sdc`` and ``brc_band.shift.sdc`` with the files they source
     - the partition's sign-off reads the same files from ``constraints/``
   * - ``brc_top/final/constraints/``
     - top
     - func, shift
     - as for the partition
     - the top's sign-off reads the same files from ``constraints/``
   * - ``brc_band/final/brc_band_func_resolved.sdc``, ``brc_band_shift_resolved.sdc``
     - partition
     - func, shift
     - the mode's constraints as the router resolved them (see Constraints for a chip analysis)
     - nothing
   * - ``brc_top/final/brc_top_func_resolved.sdc``, ``brc_top_shift_resolved.sdc``
     - top
     - func, shift
     - as for the partition
     - nothing
   * - ``brc_band/final/brc_band.def``, ``brc_top/final/brc_top.def``
     - both
     -
     - the routed layout
     - each level's sign-off, the project's utilization check, and for the top the bump feed points

No typical SPEF is written. The slow file holds the same extraction.
The flow's own timing in each mode is in
``build/LEVEL/final/reports/timing_MODE.txt`` and ``paths_MODE.txt``.

Estimates
---------

These figures rest on models that stand in for data we do not have, and
are marked as estimates wherever they appear above:

* Every slack on a path to or from an SRAM pin of the output FIFO, at the
  slow and the fast corner. The SRAM has a typical timing view only, which
  stands in at both corners with a derate of 10%.
* The SRAM power. Sign-off counts each SRAM with its typical-only Liberty's
  power at the workload plus an assumed 4 mW, so the center region's power,
  the block's power and the top's IR drop are estimates.
* The top's IR drop also rests on the partitions drawing their own run's
  power at their M5 pins, and on the bump plan above.
* The top's sign-off slack on every path that ends or starts at a
  partition pin, which comes from the partition's Liberty abstract. Flat
  timing on both routed netlists and their parasitics does not rest on the
  abstract (worst setup +10.3 ps and worst hold +2.0 ps over both modes at
  both corners, top_route_05).
