cappadocia-brc specification
============================

The band recombiner sits in the acquisition ASIC of a frequency-interleaved
oscilloscope, one per scope channel. Eight analog bands are each
downconverted by a harmonic of one shared LO and digitized outside the
block. The recombiner removes the LO phase noise that each band carries in
proportion to its harmonic number, and resynthesizes one wideband stream of
eight composite complex samples per core cycle. A reference tone injected
ahead of the band splitter lands in every band and is what we measure the
LO phase with.

It is built in ASAP7 as eight identical hardened partitions ``brc_band`` in
a 6:1 strip, four on each side of a central top level ``brc_top``. What is
seen at the ports and in the registers, and the exact arithmetic, is in the
Interface document. The boundary between top and partitions is in the
Partition interface document.

This is release 1.4. It holds the band setting ``CORR_HOLD`` (Holding the
correction, below) and the spare cells of both levels, and a partition
outline of 59.832 x 99.360 um for its utilization target (Die size).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - function
   * - ``brc_lane_rx``
     - partition
     - rx_clk input registers, marker detection, buffer write side
   * - ``brc_elastic_buf``
     - partition
     - 32 words of 48 bits and a marker flag in flip-flops, Gray pointers, clear handshake
   * - ``brc_lane_align``
     - partition
     - core_clk read side: drain, marker search and hold, word to sample serializer
   * - ``brc_tone_disc``
     - partition
     - NCO and complex mix, integrate-and-dump over 16 samples, CORDIC arctangent, unwrap
   * - ``brc_derotator``
     - partition
     - 48-cycle delay line, correction, sine and cosine, gain, complex rotation
   * - ``brc_band_cfg``
     - partition
     - shadow and active settings with parity, status, register bus slave
   * - ``brc_cfg_port``
     - top
     - packet parser and responder, register bus master, commit control
   * - ``brc_align_ctrl``
     - top
     - pairing window, hunt and release of the eight bands
   * - ``brc_fusion``
     - top
     - weighted sum of the eight tone phases
   * - ``brc_idft8``
     - top
     - 8-point inverse DFT
   * - ``brc_synth_filter``
     - top
     - polyphase synthesis with ``SYNTH_TAPS`` taps a branch
   * - ``brc_out_fifo``
     - top
     - 64-word two-clock FIFO in four SRAMs, skid stage and output register

Wrappers used at both levels are ``brc_sram_64x64`` (around the PDK's
``fakeregfile_64x64``), ``brc_clock_gate`` (the ICG cell, test enable on
``scan_en``), ``brc_clock_mux`` (functional clock or ``scan_clk``),
``brc_sync`` (two-stage synchronizer) and ``brc_reset_sync`` (asynchronous
assert, synchronous release).

``SYNTH_TAPS`` is the only sizing parameter. It sets the taps of each
polyphase branch and does not change throughput.

Data flow
---------

A band's PHY sends one 48-bit lane word of two samples every rx cycle. The
rx clock is locked to half the core clock but has an unknown, drifting
phase, so each partition writes the words into its elastic buffer at the rx
clock and reads them at the core clock, one word every second cycle. Every
P words (at least 32) the PHY replaces one word by an alignment marker, at
the same moment in all bands. The read side puts the previous word's two
samples into the marker's slot so that the sample stream never gaps, and
flags the slot.

To align, each read side empties its buffer, searches for a marker, and
holds it at the head of the buffer. The alignment control in the top sends
``algn_go`` when all eight bands have held a marker within 22 core cycles
of one another, and every band starts reading in the same core cycle. A
correct pairing spreads at most 10 words (8 of lane skew and 2 of pointer
synchronization), a wrong one at least 22, so the 22-cycle (11-word) window
separates the two. The buffer is emptied before each search because reads
and writes run at the same rate, so discarding words alone never removes a
backlog, and a band hunted with 11 words stored would meet its next marker
11 words behind the others.

The tone discriminator mixes each sample with its band's NCO so that the
reference tone lands at DC, sums 16 products (the marker samples left out,
because they carry the tone two samples late), and turns the sum into a
phase in turns with a CORDIC. The unwrap first takes out the band's
calibrated tone phase, so that a tone near half a turn starts the same way
at every alignment. The top's fusion forms the LO phase as a weighted sum
of the eight unwrapped phases. Each derotator then rotates its delayed
samples by its harmonic times the LO phase, plus a static phase, and scales
them by the band gain.

The top gathers the eight corrected samples of one sample index, runs the
8-point inverse DFT and the polyphase synthesis filter, and rounds each
composite sample to 16-bit I and Q. One 256-bit word a core cycle goes into
the output FIFO, which the memory controller reads at acq_clk.

Word widths
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - format
   * - lane sample
     - 12 + 12
     - two's complement I and Q
   * - NCO phase
     - 24
     - turns, modulo 1
   * - mixer products, sum
     - 24, 28
     - two's complement
   * - CORDIC x, y and angle
     - 21, 21, 20
     - angle in 2**-20 turn
   * - tone phase ``T``
     - 16
     - 2**-16 turn, in [-1/2, 1/2)
   * - unwrapped phase ``U``, LO phase ``L``
     - 24
     - 8 bits of turns and 16 of fraction
   * - fusion weight
     - 16
     - 2**-15
   * - correction angle
     - 16
     - 2**-16 turn
   * - gain
     - 16
     - unsigned, 2**-14
   * - coefficient
     - 14 + 14
     - two's complement
   * - corrected sample
     - 12 + 12
     - saturated
   * - inverse DFT output
     - 16 + 16
     - 4 bits of growth, never wraps
   * - composite sample
     - 16 + 16
     - saturated

The inverse DFT needs 4 bits of growth and not 3. Eight full-scale inputs
sum to 8 times full scale, and the 45-degree twiddles can raise one
component by up to the square root of two more, so a 15-bit field would
wrap (for example 19,772 in a range of 16,383).

The 48-cycle delay line
-----------------------

Every sample of a window must be rotated by that window's own coefficient.
The coefficient of window ``w`` therefore has to be ready in exactly the
cycle in which the window's first sample leaves the delay line, not one
cycle earlier or later. Counting from the cycle in which that first sample
is in the partition's sample register:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - cycles
     - at
   * - mix (table, products, sum)
     - 3
     - 3
   * - window of 16 samples and dump
     - 16
     - 19
   * - CORDIC, two iterations a cycle
     - 8
     - 27
   * - unwrap
     - 1
     - 28
   * - partition output register
     - 1
     - 29
   * - top input register
     - 1
     - 30
   * - fusion
     - 4
     - 34
   * - top output register
     - 1
     - 35
   * - partition input register
     - 1
     - 36
   * - harmonic multiply and add
     - 2
     - 38
   * - correction register
     - 1
     - 39
   * - sine and cosine table, gain multiply
     - 3
     - 42
   * - alignment registers
     - 6
     - 48

The correction loop runs from the tone phase register (cycle 28) to the
correction register (cycle 39), 11 cycles against a bound of 13. The six
alignment registers lie after the correction register and are not part of
the loop. The end partitions sit half a strip away from the fusion logic,
and the single top and partition registers on each side of the boundary
leave a whole cycle for that wire in each direction.

The delay line is built as four banks of 12 stages, so that each stage is
clocked once in four cycles instead of every cycle. A sample is written
into the bank whose turn it is, and a bank shifts only on its own turn. The
sample therefore reaches its bank's last stage 44 cycles after it was
written and stays there for four cycles, and 47 cycles after it was written
the line's output register takes it from the bank whose turn comes next,
which is the delay of 48 cycles that the table counts. For example, the
samples written in cycles 0, 4, 8 and so on all go to bank 0, and the one
written in cycle 0 enters the output register at the end of cycle 47, one
cycle before bank 0 shifts again. The turn is one-hot, and a fresh turn
enters at bank 0 whenever banks 0 to 2 are idle, so a pattern that a scan
load leaves in it becomes a single turn within three cycles.

Each stage's 24 data bits, and each bank's 24 valid and marker flags, have
a clock gate of their own. A gate of 24 registers drives them without a
buffer, so the gated registers take their clock at the same depth of the
tree as the others, and the mean clock arrival that the partition's port
budgets count from moves by only a few picoseconds. After the output
register the rotation takes three stages (the four products, their sums
with rounding, and the saturation) and then the partition's output
register.

The discriminator's mix forms its four products whole in one stage and
their sums in the next, so the mix keeps its three stages.

Partition pin timing follows from this table. With ``algn_go`` at the
partition pin in cycle ``g``, sample ``n`` is in the sample register at
``g+2+n``, the window's ``tone_valid`` leaves at ``g+31+16w``, ``lo_valid``
must arrive at ``g+37+16w`` and the corrected sample leaves at ``g+54+n``.

Holding the correction
----------------------

Bit 4 of a band's ``HARMONIC`` register, ``CORR_HOLD``, freezes that band's
correction. While the active bit is 1 the derotator keeps the rotation
coefficient that it has and takes no new one from ``lo_valid``. We use it
when the reference tone is switched off for a spur-free capture, so that the
correction does not follow the noise that the discriminators measure in the
meantime. To hold the whole block, each band's own ``HARMONIC`` (its
harmonic number with bit 4 set) is written to that band (targets 0 to 7)
and one commit follows. A write to target 15 would give every band the
same harmonic number. The release is made the same way, with bit 4 clear.

The tone is switched off only once the top's ``STATUS`` bit 9 (commit
pending) reads 0, because the hold is in effect from then on and every
window taken before it was measured with the tone. After a hold with the
tone off, the discriminators' unwrap may have gained or lost whole turns
(see the end of this section), so the bit is cleared by a commit together
with a realign packet, once the tone is back. The commit then lands at the
marker that ``algn_go`` releases, and the unwrap starts again from
``TONE_CAL``. The realign sets ``ALIGN_LOST`` and starts a new stream.

Nothing else changes. The discriminator still sends a tone phase every
window, and the fusion still forms the LO phase and sends it back with
``lo_valid``, so ``TONE_PHASE`` and ``LO_PHASE`` keep moving. The top sees
the usual tone phases, and the only difference at the composite output is
that a held band's samples are rotated by its last coefficient.

The derotator reads the active bit in the cycle in which the registered
``lo_valid`` (the partition's input register, one cycle after the pin)
enters it. When the bit is 1 that valid is dropped at the derotator's
input, so no stage from the harmonic multiply to the last alignment
register advances, and the last alignment register keeps the coefficient in
use. A window whose valid was taken before the bit turned on still finishes
its way through the stages. When the bit is 0 the derotator works as in
release 1.2. Reading the bit where the LO phase enters keeps the change to
two flip-flops and a few gates, because no flag has to travel with the
window through the correction loop.

The bit has its own shadow and active flip-flops, taken from spare cells.
They are not clock gated but have an enable, and they load in the same
cycles as the rest of ``HARMONIC``, the shadow on a write of address 0x01
and the active copy eight cycles after the commit lands. The core reset
clears both, and the shadow bit and its parity term stay 0 while the core
reset is asserted, whatever the write data. The bit is part of
``HARMONIC``'s parity, so ``BAD_PARITY`` and the parity check cover it
too.

Note that the hold does not start at the window from which the other
settings of the same commit apply. The LO phase of a window reaches the
band 35 cycles after the window's first sample is in the sample register
(see the table above), so the first window whose LO phase arrives after
the copy starts before the marker slot. The hold therefore takes effect
one or two windows earlier than the other settings, and a commit that
clears the bit releases the band the same way. At the held marker that
``algn_go`` releases, as in the release procedure above, the hold and the
other settings act from the same window. The Interface document gives the
exact rule.

As an example, take markers every 64 words (128 samples) and count cycles
at the partition pins from ``algn_go``. A commit that sets the bit lands at
the marker slot of sample 128 and is copied eight cycles later, and a later
one that clears it lands at the slot of sample 256.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - event
     - window
     - cycle
   * - commit that sets the bit, sample 128 in the sample register
     -
     - 130
   * - ``lo_valid`` of the last window taken
     - 6
     - 133
   * - copy that sets the active bit
     -
     - 138
   * - coefficient of window 6 in use, sample 96 leaves the delay line
     - 6
     - 146
   * - ``lo_valid`` of the first window held
     - 7
     - 149
   * - ``tone_commit``, first window with the commit's other settings
     - 8
     - 159
   * - commit that clears the bit, sample 256 in the sample register
     -
     - 258
   * - ``lo_valid`` of the last window held
     - 14
     - 261
   * - copy that clears the active bit
     -
     - 266
   * - ``lo_valid`` of the first window released
     - 15
     - 277
   * - coefficient of window 15 in use, sample 240 leaves the delay line
     - 15
     - 290

Samples 112 to 239 (windows 7 to 14) are rotated by the coefficient of
window 6 and leave the band in cycles 166 to 293. Window 7 is held although
it lies before the first marker slot, and window 15 is released before the
second.

The discriminator's unwrap keeps following the tone phase while the tone is
off, and noise can make it gain or lose whole turns. The fusion weights are
not whole numbers, so a lost turn in one band moves the fused LO phase by a
fraction of a turn once the tone is back. A realign packet starts the
unwrap again from the first window after ``algn_go``.

Elastic buffer depth
--------------------

After the drain, a band's held marker stays at the head while its buffer
fills at one word every second core cycle. The earliest band waits for the
pairing window (up to 11 words), the fixed wait of 16 cycles (8 words) and
the round trip of ``algn_go`` through the boundary registers (about 2
words), so it starts with about 21 words. The latest band starts with the
wait and the round trip plus pointer synchronization, about 13 words. In a
32-word buffer that leaves about 10 words of drift allowance either way. A
read side that sees fewer than 2 or more than 30 words sets ``BUF_ERROR``.

Output FIFO depth
-----------------

The output needs 90% of acq_clk cycles (1.125 words a core cycle against
1.25 a acq cycle). ``comp_ready`` may be low for up to 32 acq cycles in any
400. During such a drop the core side writes about 29 words. Afterwards the
FIFO drains by 0.1 word an acq cycle, which takes about 290 cycles and so
ends inside the 400-cycle window. Adding the pointer synchronizers and the
read pipeline, the peak is under 40 words, and 64 words leave room. A ready
pattern beyond the rule can fill the FIFO. Whole words are then dropped at
the write side and counted, and an unread word is never overwritten.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 12 12 34

   * - clock
     - source
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
     - insertion and skew
   * - ``core_clk``
     - top, north center
     - 888.888
     - 26.667
     - 8
     - at most 595 ps, skew at most 100 ps over all nine pieces
   * - ``band<i>_rx_clk``
     - top, under partition i
     - 1777.777
     - 53.334
     - 8
     - at most 350 ps, skew at most 80 ps
   * - ``acq_clk``
     - top, north center
     - 800
     - 24
     - 8
     - at most 350 ps, skew at most 80 ps
   * - ``scan_clk``
     - port at both levels
     - 10000
     - 300
     - 8
     - shift only

The rx clocks and acq_clk are asynchronous to core_clk. Every crossing is a
Gray pointer, a clear handshake or a reset, each through ``brc_sync``. The
crossings are bounded by ``set_max_delay -ignore_clock_latency`` at the
faster clock's period (888.888 ps between core and rx, 800 ps between core
and acq) with ``set_false_path -hold``, and never by clock groups, which
would drop the bound.

The core_clk tree is a balanced spine along the strip from the port at the
north center, with buffers in the channels and one tap at each partition's
core_clk pin. The budget is 230 ps inside a partition, clock mux included,
and 320 ps for the spine, 550 ps in all against the cap of 595 ps. Each rx
clock enters at the south edge with one top buffer. acq_clk serves only the
north center. Its tree is held between about 150 and 230 ps, because the
composite outputs count from the clock pin and the 800 - 24 - 360 = 416 ps
that remain must cover insertion, clock-to-output and the port buffer.

Resets and modes
----------------

Every control and status register takes a synchronous reset from its own
domain's ``brc_reset_sync``, because ASAP7's scan flip-flops have no
asynchronous reset. The four clear requests of the two-clock buffers are
the exception: each is set asynchronously by its side's synchronized reset
and is on no scan chain, and the buffers' pointers take no reset but the
handshake's clear. The output FIFO's two flags that record an acknowledge
seen low since the side's last clear take no reset either, because they
must outlast a reset that follows a clear closely. Data-path registers that the pipeline flushes before
their contents are used (the delay line, the arithmetic stages, the
partition's input registers) have none, which saves about 2,000 gates a
partition. The top synchronizes ``core_rst_n`` once and sends it to every
partition through the same number of registers. What each reset does alone
is in the Interface document. Every clock gate's enable includes its
domain's synchronous reset, so gated register groups are reset too.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1, every clock mux selects ``scan_clk``, every clock gate is
open and the reset synchronizers hold their outputs released. A partition
has eight scan chains with a lockup latch at each chain's end. The top's
chain ``j`` runs through its own segment ``j`` and then through chain ``j``
of ``u_band0`` to ``u_band7`` in that order.

The chains are stitched by location after the first global placement, and
again by clock leaf once the clock tree is built. Inside each domain of a
chain the leaves follow from the latest arrival to the earliest, so that a
link between two leaves never launches before it captures, and a leaf's
flops follow a short path. Hold on the scan links then needs no buffer
beyond the few that the chains' first flops and a clock domain change
take.

Floorplan
---------

The strip runs west to east: ``u_band0`` to ``u_band3``, the top's center
region, ``u_band4`` to ``u_band7``. The west four are placed R0 and the
east four MY, so that every partition's top-facing pins (east edge at R0)
face the center and its lane pins stay on the south edge above its own lane
ports. Partition pins are on M4 at the east edge and on M5 at the south
edge. Long east-west top nets run over the partitions on M6, the only
horizontal top layer, with repeaters in the channels, and M7 carries the
north-south drops in the center region and channels.

In the center region the four SRAMs (8.36 x 28 um, pins on the west edge at
R0) stand near the north edge as two facing pairs, MY and R0, with the FIFO
write and read logic in the channel of each pair. Each pair holds half of
the composite word (SRAM ``k`` holds bits 64k to 64k + 63), and that half
leaves through north pins right over the pair's channel, so that its skid
stage and output registers sit between the SRAM pins and the ports. The
test, configuration and clock pins stand between the two halves. The
inverse DFT and synthesis filter sit below the SRAMs, and the fusion and
alignment control at mid-height between the two input sides.

Die size
--------

The outline follows from the measured cell areas and the two utilization
targets, with the figures below from the placed levels of release 1.4. The
floorplans take the partition's 59.832 x 99.360 um and the center region's
width of 109.296 um as inputs, so that the partition abstract and the strip
stay put whatever a synthesis run gives. The floorplan check fails when a
level's placed utilization leaves its target by more than one point, and
the locked limits hold the die area to 6,074 um2 for the partition and
63,161 um2 for the top.

.. list-table::
   :header-rows: 1

   * - item
     - cell area (um2)
     - utilization
     - outline (um)
   * - partition core
     - 3,435.1
     - 57.8% (target 58%)
     - 59.832 x 99.360
   * - top center region, SRAMs included
     - 5,561.1
     - 51.2% (target 52%)
     - 109.296 x 99.360

The height is 99.36 um (368 rows of 0.27 um, 46 steps of the strip's
2.16 um grid), which the strip's 6:1 shape
gives for these areas: with a common height h, the eight partitions and
the center region take about 6 h\ :sup:`2` of the strip. A partition needs
3,435.1 / 0.58 = 5,922.6 um2, which is 59.61 um at that height. Its width
is 59.832 um, the next width that is 0.216 um more than a multiple of
0.432 um, so that a mirrored copy keeps its M5 pins on the top's tracks.
The center region needs 5,561.1 / 0.52 = 10,694.4 um2, or 107.6 um, and
takes 109.296 um on the strip's 0.432 um grid, which leaves room for the
top's repair after the partition's narrower channels. Eight channels of
2.16 um, two end margins of 0.864 um, a south margin of 2.16 um for the
lane port buffers and a north margin of 1.08 um give a die of
606.96 x 102.6 um (62,274.1 um2), a ratio of 5.9 to 1. The channels stay
well under the 12 um limit.

The clock trees, hold repair and the routing repair add cells after
placement. The routed partition holds 3,551.6 um2 (59.7% of its core) and
the routed center region 5,887.0 um2 (54.2%), within three points of their
placed figures. Hold is repaired in the two sign-off modes, and only where
an end misses its margin. The one exception is the stock repair at global
routing, which runs on the flow's constraints and mends only misses beyond
25 ps. The hold buffers that remain and the routed figures are recorded
in the runs record (layout_06).

Spare cells
-----------

Both levels carry spare cells, so that a later change of function can be
made in the metal layers alone. Such a change wires spares in and takes
the pins it needs off their ties, and every base cell stays where it is.
The spares serve only such changes.

The spares are made after global placement, in clusters near the
registers of each unit, so that a change reaches its spares over a short
wire. A cluster is placed on the register of its unit (its anchors) that
lies nearest to the median place of all of them, as global placement left
them, and detailed placement then legalizes the spares with the rest. The
median alone could fall on an SRAM or a partition at the top, while the
nearest anchor always stands on a row. Every spare and tie cell is named
``spare_<cluster>_<kind>_<n>`` (``spare_cfg_nand2_0``,
``spare_cfg_flop_1``, ``spare_cfg_tie_0``), so ``spare_*`` finds them all,
and the tie nets are ``spare_<cluster>_low_<n>`` and
``spare_<cluster>_high_<n>``. The step writes each spare with its cluster,
cell and place to ``reports/spare_cells.txt`` in the level's global
placement folder, and the spare check compares the routed layout with that
list.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - pin
     - connection
   * - gate inputs
     - a tie of the cluster, high for NAND2, AND2 and NAND4 and low for the rest
   * - gate outputs
     - open
   * - flop ``D``
     - a low tie of the cluster
   * - flop ``CLK``
     - the clock net of the ungated flop nearest to the cluster in the cluster's domain, which before the tree is the domain's root after the clock mux
   * - flop ``SE``
     - the scan enable net of that flop
   * - flop ``SI`` and ``QN``
     - the scan chain

A cluster takes the clock domain of most of its anchors. Its flops stand
on the root net, so the tree builder hangs each one on its nearest leaf,
and a change that uses one adds no sink to the tree. The stitch after
global placement and the stitch by clock leaf take them into the chains
like every other scan flop, so full scan is kept. Each cluster owns its
ties, so a change can move a pin from a tie net to a signal in metal
without touching another cluster, and no tie net holds more than 24 pins,
the fanout limit of the constraints. Spare gates and ties are marked
dont_touch, so that no repair sizes or removes them. The spare flops are
not, because the tree builder cannot take a dont_touch sink.

Mix
~~~

We size the spares by the first change planned for them, ``CORR_HOLD``
(Holding the correction), which is made later in the partition. It needs
two one-bit registers with a load enable and a synchronous reset (the
shadow and the active copy), a parity term, a read-back into the read mux
(a decode of the 8-bit address and an AND-OR into the read data register's
D) and one AND that drops ``lo_valid`` while the bit is set. In gates that
comes to the first column below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cell
     - reference change
     - standard
     - settings
     - small (top)
   * - ``SDFHx1`` scan flop
     - 2
     - 3
     - 4
     - 2
   * - ``INVx1``
     - 3
     - 3
     - 4
     - 2
   * - ``NAND2x1``
     - 3
     - 2
     - 4
     - 2
   * - ``NOR2x1``
     - 2
     - 2
     - 3
     - 2
   * - ``AND2x2``
     - 1
     - 1
     - 2
     - 1
   * - ``OR2x2``
     - 1
     - 1
     - 2
     - 1
   * - ``XOR2x2`` and ``XNOR2x2``
     - 2
     - 1 and 1
     - 2 and 2
     - 1 and 1
   * - ``AO22x1`` and ``AOI22x1``
     - 2
     - 1 and 1
     - 2 and 2
     - 1 and 1
   * - ``NAND4xp75`` and ``NOR4xp75``
     - 1
     - 1 and 0
     - 1 and 1
     - 1 and 0
   * - ``TIELOx1`` and ``TIEHIx1``
     -
     - 1 and 1
     - 2 and 1
     - 1 and 1
   * - cells, area
     - 17
     - 19, 2.64 um2
     - 32, 4.33 um2
     - 17, 2.23 um2

The settings mix holds the whole reference change but its AND, with one
more cell of each kind, so that a second bit of the same sort, or a
mistake in the first, still finds spares. The AND is taken from the
derotator's cluster, which stands beside ``lo_valid_in`` and the
derotator's ``partial_valid`` and partial gate, where the valid is
dropped.

The standard mix is a one-bit change of control, shaped by the cell
statistics of release 1.2's routed partition (21,542 cells). Inverters
are 25% of its cells and flops 22%, so the mix has three of each.
Two-input NAND, NOR, AND and OR are 11%, XOR and XNOR 4% and the AO22
family 1%, and the mix holds more of these than their share, because a
change is built from simple gates. The complex AO and OA cells (21%) and
the full adders (6%) come from the synthesis of arithmetic and muxes,
which a change in metal does not rebuild. The top's small mix has two
flops, since flops are 13% of the top's 34,888 routed cells and buffers
37%.

Every spare is LVT, like the design's flops, so the spares add nothing to
the SLVT share. Each function takes the size that the design uses most:
``SDFHx1`` (4,734 of the routed partition's 4,791 scan flops), ``INVx1`` (4,709
of 5,330 inverters), ``NAND2x1`` and ``NOR2x1``, ``AND2x2`` and ``OR2x2``
(the smallest sizes the flow allows), and ``XOR2x2`` and ``XNOR2x2`` (708
of 829). The kit has NAND4 and NOR4 only in the sizes xp25 and xp75. The
flow's list of barred cells keeps every xp size out of synthesis and
repair, because a weak cell slows a critical path, but that list governs
what the tools choose and not a cell we place, and the routed levels
already hold xp cells that hold repair chose. We take xp75, three times
as strong as xp25, since the four-input gate of a decode drives a wire
across its cluster.

Count and places
~~~~~~~~~~~~~~~~

The partition has nine clusters, one on the registers of each unit and
one on its own port registers, in data-flow order. Their places below are
those of our build with spares. The report gives each spare's
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - cluster
     - anchors
     - place
     - mix
   * - ``rx``
     - ``u_lane_rx``
     - south edge, over the lane pins (``rx_clk``)
     - standard
   * - ``ebuf``
     - pointers, guards, read select and synchronizers of ``u_elastic_buf``
     - middle of the west half
     - standard
   * - ``align``
     - ``u_lane_align``
     - west, lower third
     - standard
   * - ``tone``
     - NCO, mix, sum and window registers of ``u_tone_disc``
     - west, upper third
     - standard
   * - ``cordic``
     - ``u_tone_disc.u_cordic``, the tone phase and the unwrap
     - north edge, east of center
     - standard
   * - ``derot``
     - ``lo_valid_in``, the derotator's ``partial_*`` and its partial gate
     - east edge, mid-height
     - standard
   * - ``rotate``
     - the derotator's products, rotation, limit and alignment registers
     - east edge, lower quarter
     - standard
   * - ``cfg``
     - ``u_band_cfg``
     - east, upper third, 20 um north of ``derot``
     - settings
   * - ``ports``
     - the band's own port registers (``access_*``, ``lo_phase_in`` and the alignment handshake)
     - east edge, between ``cfg`` and ``derot``
     - standard

That makes 184 cells (165 spares, 28 of them flops, and 19 ties), 0.88%
of the 20,942 cells placed in release 1.2, and 25.4 um2. The placed
utilization rises from 56.1% to 56.5%, against the partition's 58%. We
stay a little under the usual 1%, because that figure assumes changes
spread over all the logic. Here about 2,700 of the 4,793 flops are the
elastic buffer's words and the delay line's stages, and much of the rest
is arithmetic, neither of which a change in metal can reshape. The likely
changes are in settings and control, and the settings cluster, which
serves them, gets the largest mix.

The top has six clusters, one on each unit, all in ``core_clk``. The
``cfg`` cluster takes the standard mix and the others the small one.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - cluster
     - anchors
     - place
     - mix
   * - ``align``
     - ``u_align_ctrl``
     - between the SRAM pairs
     - small
   * - ``fusion``
     - ``u_fusion``
     - south-east of center
     - small
   * - ``idft``
     - ``u_idft8``
     - south-west of center
     - small
   * - ``synth``
     - ``u_synth_filter``
     - center, below the SRAMs
     - small
   * - ``fifo``
     - pointers, handshakes and synchronizers of ``u_out_fifo``, and ``u_stream_ctrl``
     - between the SRAM pairs
     - small
   * - ``cfg``
     - ``u_cfg_port``
     - center, south of ``synth``
     - standard

The FIFO's cluster stands on its control rather than on all its
registers, whose median lies among the output registers at the north
edge. In a first build it stood there, its spare flops shared the
``acq_clk`` leaf of ``ready_q``, and the hold from ``comp_ready`` in
``shift`` missed by 16 ps, where the same build without the top's spares
met it.

That makes 104 cells (92 spares, 13 of them flops, and 12 ties), 0.33% of
the 31,145 cells placed in release 1.2, and 13.8 um2. The top takes a
third of the usual share for two reasons. Its placed utilization was
51.8% against its target of 52%, which leaves 18 um2 in the center
region. Its likely changes lie in the configuration port, the alignment
control and the FIFO's control, while 37% of its cells are buffers and
the inverse DFT and synthesis filter are fixed-coefficient arithmetic.

Note that the top's placed utilization also moves with the partition's
timing views, through the buffering of timing-driven global placement. In
our build the new partition views alone took the top from 51.8% to 52.1%,
and the spares to 52.3%, which the floorplan check allows (one point above
the target).

Power grid
----------

A partition has M1 and M2 rails and M5 straps, which are its supply pins.
The top adds M8 and M9 over the whole strip, with stacked vias down to the
partitions' and its own M5 straps, and leaves M6 and M7 to signals. M8 and
M9 carry supply only, so both hold 2 um straps (the widest that the layers
allow) at a 6 um pitch, since at 0.4 ohm a square most of the top's drop is
lateral in these two layers. Each via stack from M5 to M8 has four rows of
cuts, because it blocks the M6 tracks that it covers. The SRAMs get M5
pairs at three times the logic's density over their M4 pin stripes, kept
1.6 um clear of the SRAM's edges, since the gcells inside an SRAM's pin
edge carry the drops to its pins as well as the M6 wires that cross it.
Global routing of the top keeps back a tenth of M6's tracks for pin
access, where the platform keeps a quarter, because the top has no pin on
M6. The M9 straps are the block's supply pins, and the top is fed from
bumps on them, whose positions the integration notes give. The static
IR-drop limit of 3% is shared as 1.0% in a partition and 2.0% in the
top, since the drops of the two levels add. Sign-off counts each SRAM
with its typical Liberty's power at the workload plus 4 mW, which is more
than the 4 mW that the limit names, so the top's power and drop are
pessimistic estimates.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. Its last change
was "Store no register bits that nothing reads" (``892394a``), and the
benches then cover 99.6% of the partition's lines and 99.5% of its branches
in sign-off's coverage check, which runs in CI from now on. The die size
above is the one derived at freeze. A later change of the RTL needs a
reason from a report, a review finding or a failing test, and its commit
names it.
