Project checks
==============

Sign-off judges most of the recombiner level by level. A few targets only
make sense for the whole strip, or need a simulation that sign-off does not
run, so we measure them with scripts of our own in ``scripts/``. Each
script prints one PASS or FAIL line per item and a last line with its
figure. It exits with 0 on a pass, 1 on a fail and 2 when it cannot run
(a missing file, tool or report line, a crash or a time-out), and a check
that cannot run never passes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - make target
     - measures
     - limit
     - reads
   * - ``checks-scan``
     - shift length and polarity of the eight chains of each level
     - exactly the stitched length
     - both netlists and the chain reports of scan stitching
   * - ``checks-reset``
     - unknown samples of the control outputs after reset, unknown bits in the top's registers read
     - none
     - the layout netlists of both levels
   * - ``checks-reset-early``
     - the same on the RTL and the synthesized netlists
     - none
     - RTL and synthesized netlists of both levels
   * - ``checks-utilization``
     - SLVT share over all nine pieces, utilization of the strip
     - 35%, area-weighted target within 0.05
     - both levels' DEFs
   * - ``checks-gray``
     - bit-to-bit arrival spread of every Gray pointer bus
     - 150 ps
     - both netlists and SPEFs, slow corner, ``func``
   * - ``checks-clocks``
     - insertion delay and skew of every functional clock, at SS with OCV
     - ``core_clk`` 595 and 100 ps, ``acq_clk`` and rx clocks 350 and 80 ps
     - both netlists and SPEFs, slow corner, ``func``
   * - ``checks-timing``
     - setup and hold WNS per clock, flat
     - no negative slack
     - both netlists and SPEFs at both corners, ``func`` and ``shift``
   * - ``checks-bench``
     - the top's testbench on both netlists, alignment and the correction loop
     - every run passes, 6 core cycles from ``tone_valid`` to ``lo_valid``
     - both netlists
   * - ``checks-abstract``
     - outline, pins, their order, directions and shapes in the partition's LEF
     - exactly those of release 1.1
     - the routed partition's LEF and ``tests/cases/abstract/brc_band.pins``
   * - ``checks-spares``
     - spare cells of each level by cluster: placed, used and left
     - every planned spare present, of its cell and within 6 um of its cluster; after a change in metal, every base spare in its place
     - both levels' routed DEFs and the spare reports of global placement, or a base layout's DEF
   * - ``bench-units``
     - the output FIFO alone through 200 acquisition resets, with synchronizers that may resolve a cycle late
     - no overflow counted for a word that a clear dropped, every word in order, none lost outside a clear
     - the FIFO's RTL with ``tb/models/brc_sync.sv``

The targets live in ``scripts/checks.mk``. ``CHECK_STAGE`` picks the
inputs, ``placed`` (the default) or ``routed``, and reports go to
``build/checks/STAGE/NAME/report.txt`` beside the logs of each run.
``make checks`` runs every check on the chosen stage, and
``make checks-routed``, which ``make signoff`` calls, runs them all on the
routed levels and goes on past a failing one. The simulator and the router
are taken from ``SIMULATOR`` and ``ROUTER``, which the team tools' make
include in ``tools/`` sets. ``SIMULATOR`` holds ``{files}`` (a file list)
and ``{top}``. ``ROUTER`` is the command that runs a Tcl script in a
session of the router. The flat scripts use only timer commands, and
OpenROAD's ``sta`` ran them too, on the small bad input only.

Partition abstract
------------------

The top is placed and routed against the partition's abstract, so a new
build of the partition must keep the outline and every pin where the top
expects it. ``scripts/check_abstract.py`` reads the LEF that the partition's
flow writes and compares its size and, pin by pin in the LEF's order, the
direction, use and every rectangle with ``tests/cases/abstract/brc_band.pins``.
That list was written by the same script (``--write``) from the LEF of
release 1.1. Supply pins are compared by layer only, since the routed
view may draw their straps in more pieces. The check runs on the routed
stage only, where the LEF exists.

Spare cells
-----------

``scripts/check_spares.py`` lists the spares of a level by cluster, as
placed, used and left, and fails on a spare that is missing, unplaced, of
another cell or out of its place. It reads the level's routed DEF and one
of two references. Against the spare report of the level's global
placement (``--plan``), every planned spare must be there with its cell
and lie within 6 um of its cluster's center once legalized. The farthest
spare of our routed builds lay 3.7 um from its center. Against the routed DEF of a
base layout (``--base``), every spare of the base must keep its cell, place
and orientation, which is what a change in metal alone must leave. A spare
gate counts as used when its output drives a load, and a spare flop when
its ``D`` is no longer on a tie net. Ties are counted apart.

``checks-spares`` runs on the routed stage only, as the abstract check
does, with the spare reports of both levels' global placement.
``BAND_SPARES`` and ``TOP_SPARES`` set another reference, such as a base
layout's DEF by ``--base`` for an ECO that must keep every spare in place.

Scan shift
----------

The bench (``scripts/scan_shift_tb.sv``) sets ``scan_mode`` and
``scan_en``, holds the functional clocks low and drives each ``scan_in``
bit with its own pseudo-random stream at 100 MHz. The netlist starts from
unknown values, so a chain's output stays unknown until the first driven
bit arrives. That cycle is the chain's measured length, and every later
output bit must then equal the input bit of exactly that many cycles
before. At the top, chain ``j`` runs through the top's own segment and
then through chain ``j`` of ``u_band0`` to ``u_band7``, so the simulation
takes the top's netlist with the partition's netlist linked eight times.

ASAP7's scan flip-flop SDFH has only a QN output, so every flop inverts.
A chain of an odd number of flops therefore returns the pattern inverted,
and the check expects exactly that polarity. The expected lengths come
from the stitching's chain report, and the script also checks that the
reports account for every SDFH in the netlist. Lockup latches pass their
bit in the low half of the cycle and add no shift cycle. The chains are
stitched by location after the first global placement and again by clock
leaf once the clock tree is built, so the placed netlists are compared with
the first stitching's report and the routed netlists with the second.

Control outputs after reset
---------------------------

``scripts/reset_x_tb.sv`` starts the level in four states with every
register unknown, holds all resets for 20 core cycles, releases them
together and runs 800 core cycles with lane traffic (a marker every 40
words in all bands at once, no lane skew). Each control output is sampled
at every falling edge of its clock from the release on. At the partition
the bench stands in for the top: it sends ``algn_go`` once the band holds
its marker, returns each ``tone_valid`` as ``lo_valid`` six cycles later
and reads ``STATUS`` once. At the top it holds ``comp_ready`` and
``cfg_out_ready`` high and, halfway through the run, sends one read packet
for the top's registers 0x10 to 0x13 (``COUNT`` 4): ``STATUS``,
``OVERFLOW_COUNT``, ``LO_PHASE`` and ``ALIGN_LOSS_COUNT``. The answer on
``cfg_out`` must bring back the read's own header and then four data words,
and each data word is reported as an item that passes only when none of its
32 bits is unknown. Release 1.0 has no register 0x13, which reads as zero
like every address that is not listed, so the same bench serves both
releases.

The control outputs are ``algn_ready``, ``tone_valid``, ``cfg_rvalid``,
``stat_error``, ``tone_commit`` and ``smp_marker`` at the partition, and
``comp_valid``, ``cfg_in_ready`` and ``cfg_out_valid`` at the top.
``checks-reset`` runs the layout netlists of the chosen stage, and
``checks-reset-early`` the RTL and the synthesized netlists, which no
layout stage changes, so only the placed set runs it. The RTL view takes
the files of ``designs/LEVEL.json``, and ``--design`` points it at another
description. Every run uses the kit's cell models and the project's SRAM
model. Note that the kit ships RVT models only, so the script writes LVT
and SLVT copies into the check's build folder at every run. The report
also counts the samples at 1, which shows that the outputs toggled
(``tone_commit`` and ``stat_error`` stay low, since the bench commits
nothing and raises no error).

SLVT share and strip utilization
--------------------------------

The SLVT share counts cells, without taps, fill and decap, in the
partition's DEF eight times and in the top's DEF once, and must stay at
or below 35%. The utilization of each level against its own target is
the floorplan check's (``scripts/check_floorplan.py``), which holds the
placed figure within one point of the target either way. This check sums
both levels over the whole strip: eight times the partition's cells over
eight partition cores, plus the top's own cells (channel repeaters
included) and its SRAMs over the center region. The target is the two
levels' targets weighted by those areas, about 0.569, and the figure must
lie within 0.05 of it. That band is wider than the floorplan check's,
since the routed strip also holds the clock trees and the repair
buffers. The script uses that check's DEF reader and constants.

Flat checks
-----------

The gray, clock and timing checks load both levels as one design in the
timer: the top's netlist with the partition's netlist linked for each
copy, the top's SPEF, and the partition's SPEF read once for each copy
with ``read_spef -path``. The SDC is the top's for the mode
(``constraints/brc_top.func.sdc`` or ``brc_top.shift.sdc``), read before
the parasitics.

With propagated clocks the port budgets follow the mean clock arrival, as
in sign-off. The SDC's procedure takes that mean over every register it
finds, and in the top's own sign-off the partitions are macros that add
none. ``scripts/flat_design.tcl`` therefore hides the partition copies
from ``all_registers`` while the SDC is read, so that the top's ports
count from the same mean as in sign-off. Without this, at the fast
corner of the routed build below, the 26,288 partition registers, about
25 ps later on the tree than the top's 3,719, set the reference, and
``cfg_out_data[27]`` read -8.9 ps of hold slack where the top alone reads
41.2 ps.

Gray pointer spread
~~~~~~~~~~~~~~~~~~~

The buses are found by query as the first stages of the synchronizers
whose names contain ``gray``: ``u_elastic_buf.u_sync_wr_gray`` and
``u_sync_rd_gray`` in every partition copy, and
``u_out_fifo.u_write_gray_sync`` and ``u_read_gray_sync`` in the top. That
must give 18 buses of consecutive bits, each launched by one clock. For
each bit the script takes the latest arrival at the first stage's D pin,
counted from the launch clock's edge at its source, so the launch
registers' clock skew is part of the spread. The spread is the latest
minus the earliest arrival over the bus.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

A sink is the clock pin of a register, a latch or an SRAM, each counted
once. Clock gates are not sinks. ``core_clk`` is counted over the top and
all eight partition copies, each ``band<i>_rx_clk`` over its own partition
and ``acq_clk`` over the top. The session runs at the slow corner with the
SDC's derates, 5% early and late on cells and nets. For the rising edge at
every sink it takes the late and the early arrival, and the same at every
pin of the tree above the sink.

Insertion is the largest late arrival. Skew is the latest sink's late
arrival minus the earliest sink's early arrival, less the common path
credit at the last pin that the two sinks' clock paths share. As in the
timer, the credit is the late minus the early arrival at that pin, or the
smaller of the two edges' figures where the paths pass it with opposite
edges. For example, the top's earliest ``core_clk`` sink and a
partition's latest share the path down to the top's clock mux output,
which arrives 59.0 ps late and 45.9 ps early, so the pair gets a credit of
13.1 ps.

Two sinks that share a long path get a large credit, so a pair that
shares less can read more than the latest and earliest sink. The script
therefore also walks the tree, and at every pin where it branches it takes
the latest sink below one branch against the earliest below another, less
the credit at that pin. The largest of these is the worst pair. Both
figures must stay within the limit, and the report gives each one's two
sinks, their arrivals, the common pin and the credit, and the spread of
the late arrivals alone.

The clock muxes take their clock on two inputs (the consensus term of an
AND-OR mux), so a sink's late and early paths can enter a mux by different
pins. The timer meets one sink's late path with the other's early path at
the first pin that both contain. The script stops without a verdict if a
common pin lies on a stretch of the late path that the early path does
not take, since the credit would then differ from the timer's.

We compared the credits with the timer on a routed build of both levels.
For the worst 400 setup and the worst 400 hold paths of every path group
at the slow corner, 7,184 paths between two sinks of one clock, the credit
that the script finds for the launch and capture clock pins equals the
timer's clock reconvergence pessimism within 0.001 ps.

Flat timing
~~~~~~~~~~~

The timer reports the worst setup and hold slack of every path group at
the slow and fast corners in both modes, four sessions in all. Any
negative slack fails.

Netlist bench
-------------

``scripts/check_netlist_bench.py`` runs the top's testbench
(``tb/brc_top_tb.sv``) on the top's netlist with the partition's netlist
linked into all eight copies, the kit's cell models and the project's SRAM
model, in the simulator without timing. The bench holds ``scan_mode``,
``scan_en`` and ``scan_in`` at 0. Three runs cover the alignment at both
skew extremes and the correction loop.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - run
     - plusargs
     - shows
   * - ``align_skew0``
     - ``+test=align +skew=0``
     - realignment restarts over the marker period, lanes without skew
   * - ``align_skew8``
     - ``+test=align +skew=8 +shift=3``
     - the same with lane skews up to 8 rx cycles
   * - ``phase_step``
     - ``+test=phase_step +skew=8 +reverse``
     - every window bit-exact against the model across a phase step, skews mirrored

``--bench`` gives another copy of the bench, and ``CHECK_BENCH`` sets it
for ``checks-bench``. A run passes only on the bench's ``BENCH PASS``
with exit code 0. The script also binds ``scripts/loop_probe.sv`` into
every partition copy. The probe counts the core cycles from each window's
``tone_valid`` at the partition's pins to the ``lo_valid`` that answers
it, which the specification's partition pin timing puts at exactly 6. With the
partition's own five cycles (output register, input register, two of
harmonic multiply and add, correction register) that makes the loop 11
cycles against its bound of 13, and the phase step's bit-exact windows
show that those inner cycles kept their count. Every copy must see at least one
window, and every window exactly 6 cycles.

Runs with two tests
-------------------

Sign-off takes at most twelve runs of the top's testbench, so nine runs
take a second test with ``+next=NAME``. The second test starts again from
every reset, with the bench's own state as it was at time 0.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - run
     - plusargs
     - shows
   * - ``pending``, then ``commit_cut``
     - ``+test=pending +skew=8 +next=commit_cut``
     - a commit whose first window is cut by a realign packet 11 cycles after the commit header, or by a lane reset of band 6 14 cycles after it, lands again at ``algn_go``: after window 0 of the new stream every band's ``TONE_PHASE`` is that of the committed ``NCO_FREQ``, ``LO_PHASE`` that of the committed ``WEIGHT[0]``, ``STATUS`` bit 9 is down and writes are taken
   * - ``resets``, then ``lane_stop``
     - ``+test=resets +skew=4 +next=lane_stop``
     - lane resets of bands 4 and 7 with their rx clocks stopped for 300 and 220 core cycles: the aligned state ends within 12 core cycles of the pin, the band shows CLEAR, ``ALIGN_LOST`` is set and counted, composite words stop, and alignment returns with the lane
   * - ``overflow``, then ``acq_stop``
     - ``+test=overflow +skew=6 +next=acq_stop``
     - an acquisition reset in mid-stream with ``acq_clk`` stopped for 150 core cycles counts no overflow and drops no more words than the Interface's Resets section names
   * - ``settings``, then ``core_stop``
     - ``+test=settings +skew=0 +next=core_stop``
     - a core reset with ``core_clk`` stopped for 150 core cycles and about 36 words in the FIFO: only the word in the output register leaves, and the block aligns again from reset values
   * - ``align``, then ``commit_split``
     - ``+test=align +skew=0 +next=commit_split``
     - a commit whose first window is cut by a lane reset of band 1 10 cycles after the landing stays pending and lands again at sample 0 of the next stream, which follows the model with the new settings in every band
   * - ``align``, then ``commit_sweep``
     - ``+test=align +skew=8 +shift=3 +next=commit_sweep``
     - one band's lane reset 12 cycles before to 12 after a commit's landing, a cycle apart: all eight bands copy the settings in the same cycle or none does, and the stream after the realign follows the model
   * - ``ready``, then ``acq_resume``
     - ``+test=ready +skew=2 +next=acq_resume``
     - 60 acquisition resets of 1 to 40 cycles at random phases with the FIFO full: writes resume by the 7th core edge after ``acq_rst_n`` rises, or the 9th after it fell
   * - ``scan_clocks``, then ``acq_double``
     - ``+test=scan_clocks +next=acq_double``
     - 51 pairs of one-cycle acquisition resets, the second rising in 20 ps steps across the end of the first handshake: the stream goes on in order with no word from before the resets
   * - ``align_lane``, then ``acq_close``
     - ``+test=align_lane +skew=8 +next=acq_close``
     - 60 pairs of acquisition resets with the FIFO full, the second falling 2 to 4 acq cycles after the first rose: writes resume by the 14th core edge after the second rise

The commit test times each commit from the lanes. Within one alignment a
marker's slot follows band 0's sending of that marker by a fixed number of
cycles, and the bench finds it to the cycle by committing ``NCO_FREQ`` of
band 0 and reading its active copy at chosen cycles. The new stream is cut
again after its window 0, and the bench's own model of the tone
discriminator, held to the case files first, gives the tone phases that
every band must then read. The lane test takes the time from the pin to
the end of the aligned state from the old-stream words that follow the
pin, against those of a lane reset of the same band with its clock
running, whose exit the Interface puts at 6 to 8 cycles (Loss of
alignment).

Unit benches
------------

``make bench-units`` runs the unit benches in the simulator, each in
``build/benches/NAME``, and fails unless every run ends with ``BENCH PASS``.
``tb/brc_out_fifo_tb.sv`` drives the output FIFO alone, with
``tb/models/brc_sync.sv`` in place of ``rtl/brc_sync.sv``. The model's
first stage keeps a changed bit's old value for one more edge at random,
bit by bit, as a metastable flop can, so a Gray pointer that jumps to zero
at a clear can arrive a cycle before the clear request, or partly old and
partly new. Its draws are seeded from each instance's name, so every run
repeats itself.

The bench runs 150 nearly full trials and 50 full ones, each ending with an
acquisition reset while the core side writes on. In a nearly full trial
the FIFO holds at most 57 words and the write pointer stands at 60 to 66
when the reset comes. A write pointer of 64 is the full pattern of a
cleared read pointer. Any overflow there fails. In a full trial an overflow fails from
the fifth write edge after the read side's first edge in reset. Words may
be lost to a clear until 16 write cycles after the reset ends, which covers
the round trip of the request and acknowledge after a reset of one cycle.

Inputs
------

For ``CHECK_STAGE = placed`` the netlists are written from the placed
databases by ``flow/export_netlist.tcl``, and the parasitics are estimated
from placement by ``scripts/estimate_parasitics.py``. ASAP7 has one set of
RC rules, so one estimate serves both corners. A placed level has no clock
tree, so ``CHECK_CLOCKS`` is ``ideal`` for the timing and Gray spread
checks there. The clock check always propagates the clocks.

For ``CHECK_STAGE = routed`` every check reads the hand-off files of both
levels, and ``CHECK_CLOCKS`` is ``propagated``.

.. list-table::
   :header-rows: 1

   * - input
     - partition
     - top
   * - netlist
     - ``build/brc_band/final/brc_band.v``
     - ``build/brc_top/final/brc_top.v``
   * - DEF
     - ``build/brc_band/final/brc_band.def``
     - ``build/brc_top/final/brc_top.def``
   * - SPEF, slow and fast
     - ``brc_band_slow.spef``, ``brc_band_fast.spef``
     - ``brc_top_slow.spef``, ``brc_top_fast.spef``
   * - chain report
     - ``build/brc_band/cts/reports/scan_chains.txt``
     - ``build/brc_top/cts/reports/scan_chains.txt``

Each input can also be set alone (``BAND_CHECK_NETLIST``,
``TOP_CHECK_DEF``, ``TOP_CHECK_SPEF_FAST`` and so on).

Routed results
--------------

These figures come from ``make checks-routed`` on the routed build of
release 1.6 (commit ``b53b3c0``, run 6 of layout_08). Every check ran to
its verdict and passed. The whole target took about a minute by the
machine's clock.

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - check
     - figure
     - limit
     - verdict
   * - scan shift, partition
     - chains 602, 603, 603, 603, 603, 603, 603, 603 cycles, polarity as expected
     - stitched length
     - PASS
   * - scan shift, top
     - chains 5386, 5395, 5394, 5395, 5394, 5395, 5394, 5395 cycles, polarity as expected
     - stitched length
     - PASS
   * - reset, partition and top
     - 0 unknown samples on the 6 and 3 control outputs, 0 unknown bits in the 4 registers read
     - none
     - PASS
   * - SLVT share
     - 11.4% of the cells of all nine pieces
     - 35%
     - PASS
   * - strip utilization
     - 0.587 (partition core 0.599, center region 0.537)
     - 0.519 to 0.619
     - PASS
   * - Gray spread
     - 9.6 ps worst over 18 buses
     - 150 ps
     - PASS
   * - ``core_clk``
     - insertion 439.7 ps; skew at SS with OCV 93.9 ps, ``u_band2/u_tone_disc.tone_phase[22]`` at 439.7 ps late against ``u_band6/u_elastic_buf.u_sync_wr_gray.stage1[1]`` at 323.9 ps early, less 21.9 ps at ``core_clk_spine_center/Y``; worst pair 93.9 ps; late arrivals spread 54.5 ps
     - 595, 100 ps
     - PASS
   * - ``acq_clk``
     - insertion 198.3 ps, skew 66.6 ps, worst pair 66.6 ps
     - 350, 80 ps
     - PASS
   * - ``band<i>_rx_clk``
     - insertion 227.8 ps, skew 46.9 ps, worst pair 50.9 ps over 1,659 sinks each
     - 350, 80 ps
     - PASS
   * - flat timing
     - worst setup +8.2 ps, worst hold +3.0 ps (the read pointer into its core_clk synchronizer while shifting, at FF), both modes at both corners
     - 0 ps
     - PASS
   * - netlist bench
     - 3 runs, 27 items, all pass
     - every run
     - PASS
   * - partition abstract
     - 231 pins against the pin list of release 1.4's LEF, unchanged
     - same
     - PASS
   * - spares
     - partition 184 in 9 clusters, top 104 in 6 clusters, none used
     - every spare placed
     - PASS

In release 1.4 the first two layouts failed two of these checks: flat
hold in ``shift`` (-33.7 ps, then -1.2 ps) and ``core_clk`` skew at SS
with OCV (108.1 ps, then 105.9 ps). The runs record layout_06 gives the
paths and the fixes.

Mutant proofs
-------------

Sign-off draws the mutants from the RTL at hand, so each release of the
partition has its own. In release 1.2 one of the 30 drawn at seed 11
survives the bench, and none of the 20 control mutants. Survivor 13
inverts bit 0 of the angle constant (15) that the last CORDIC stage
subtracts. The angle that reaches that stage is always odd, a sum of seven
odd and seven even constants and perhaps a half turn, so the mutant's
difference is even where the original's is odd one below it, and the two
differ in bit 0 alone, which the phase drops with the three bits above it.
The equivalence checker proved it equal to the original
(``tools/mutant_proofs``, case ``cordic_last_angle_down``, 385 s).

In release 1.1 three of the partition's 30 drawn mutants survived the
benches. Each changes no port of its module by our reading of the RTL, so
no test can catch it, and we prove that instead. The equivalence checker proved
the CORDIC one (``tools/mutant_proofs``) and gave no answer on the other
two within 1,200 s. ``scripts/prove_mutant.sh NAME WORK_DIR`` proves those
two with Yosys and ABC. The delay line's patches apply to the RTL of tag
``v1.1`` only, since release 1.2 rebuilt the delay line. Of those two,
``make mutant-proofs`` runs the sum tag's proof, which still applies and
still gives EQUIVALENT on the changed discriminator, and it runs the
proofs of the changed top's survivors below.

The mutant is the frozen RTL with ``tests/cases/mutants/NAME.patch``
applied. Both versions are elaborated flat, and
``scripts/clock_enables.py`` turns every kit clock gate into a clock
enable on the registers behind it. That is exact here, since every enable
changes only after a rising edge. A proof module in ``tests/cases/mutants``
holds both versions on shared inputs and asserts equal outputs in every
cycle. Every register starts at zero, every input is free in every cycle
(resets in mid-traffic included), and ``scan_en`` is held low as the
benches hold it. ABC merges the registers that match in both versions
(signal correspondence) and proves the rest with its sequential
equivalence engine (``dprove``, induction up to depth 16, then
interpolation), or with plain induction where the proof module asserts
enough internal state. The script exits with 0 on a proof, 1 on a
counterexample and 2 on no answer or a failed step.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - mutant
     - why no port shows it
     - proof
   * - ``derotator_delay_valid_37``, the reset of ``delay_valid[37]`` in ``brc_derotator`` dropped
     - A valid flag left at entry 37 by a reset reaches the end of the
       delay line 10 cycles after the reset. The coefficient is reset to zero and takes
       12 cycles from the first ``lo_valid`` to change, so the stale slot
       leaves as 0, as an empty one does.
     - ``derotator_proof.sv``: EQUIVALENT in 200 s, closed by induction at depth 16
   * - ``tone_disc_sum_tag``, ``sum_tag`` in ``brc_tone_disc`` toggling in every cycle that does not load it
     - The tag is read only at the dump, 16 cycles after the load, and an
       odd number of toggles in between gives the loaded value back. The
       read side (``brc_lane_align``) gives every window its 16 samples in
       16 cycles or starts a new one with ``sample_first``, so the proof
       takes both modules as ``brc_band`` wires them (``window_path.sv``).
     - ``tone_disc_lemma.sv`` proves on the original alone that the dump
       comes an odd number of cycles after the load. ``tone_disc_proof.sv``
       assumes that and asserts equal outputs and the mutant's tag as the
       original's XOR that parity: EQUIVALENT in 86 s

The induction cannot find the window arithmetic by itself. On the whole
model ABC gave no answer in 25 minutes, with or without the two facts above
asserted, and was stopped. Proving the window fact on the original alone
took it 0.2 s, and with that fact as a constraint the correspondence left
55 of 1,955 registers, which it closed in under a second. The split is
sound, since the original half of the proof module is exactly the lemma's
design on the same inputs.

The changed top's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed top's mutant check draws over the whole block, partitions
included, and six of its mutants survived release 1.2's benches
(signoff_05). Each changes nothing that a port shows, so no test drawn
from the specification can catch it, and the table gives the proof or the
part of it that was made. The sign-off's numbers are those of its
``mutants.csv``. Every partition holds the same RTL, so one proof covers a
mutant in any band.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - survivor, case
     - why no port shows it
     - proof
   * - 17, ``synth_filter_low_compare_2``: bit 2 of branch 2's imaginary sum
       inverted where the lower saturation compares it
     - The limit is -32768, a multiple of 8, so inverting bit 2 moves a sum
       by 4 inside its block of 8 and never across the limit.
     - ``synth_filter_proof.sv``: EQUIVALENT, the correspondence leaves no
       register and the miter is unsatisfiable (14 s)
   * - 27, ``derotator_marker_set_7``: the marker flag of bank 1, stage 7,
       reset to 1
     - Valid and marker flags move together down the line and the
       rotation, and the output register keeps a marker only with a valid
       sample. The reset clears the valid flag beside the set marker.
     - ``derotator_proof.sv``: EQUIVALENT (27 s)
   * - 100 and 105, ``derotator_marker_kept_9``: the reset of the marker flag
       of bank 1, stage 9, dropped
     - As for 27, with the flag keeping its old value.
     - ``derotator_proof.sv``: EQUIVALENT (30 s)
   * - 5, ``tone_disc_sum_bit_26``: bit 26 of the q sum cleared in every
       cycle without an add
     - The sum is read only at the dump, right after the window's last add,
       and an add reads it only in the cycle after another add. A reset
       loads the CORDIC and the unwrap's last difference with the held
       sums, but the first window that the unwrap takes after a reset is a
       first window, which does not read the last difference.
     - ``window_sum_lemma.sv`` proves these facts on the original alone,
       and ``window_sum_proof.sv`` assumes them and asserts the outputs,
       the sums after an add, every CORDIC stage that holds a window, and
       the last difference once a window has passed since the reset:
       EQUIVALENT (296 s)
   * - 1, ``lane_align_sample_q_reset``: the reset of the sample register's
       q half dropped
     - In the first cycle of a reset in RUN the register takes a word while
       its valid flag is cleared. The discriminator adds only valid
       products, and the derotator's output register sends only valid
       samples.
     - Partly proved. ``lane_align_proof.sv`` proves that the read side's
       outputs are those of the original, but for the q half in cycles
       without a valid sample (EQUIVALENT, 1 s). That the discriminator and
       the derotator ignore those values is not proved (below).

The proofs of 5 and 1 assert enough internal state to make their claim
inductive (``engine=induction`` in the script). A bounded check covers the
first 24 cycles, and induction over four cycles the rest. For the rest of
survivor 1 we took the read side, discriminator and derotator together,
and each of the last two alone, with every data stage asserted equal while
its valid flag is set, and ABC gave no answer in 30 minutes on any of them
(mutant_proofs_02). The multipliers of the discriminator's mix and of the
derotator's rotation are the likely cause: on a pair of 12 by 14 bit
multipliers alone, with equal inputs given as two sets of variables, ABC's
solver gave no answer in 24 minutes either. The proof of survivor 1
therefore stops at the read side's outputs.

Bad inputs
----------

``make checks-bad-inputs`` runs every check on a deliberately bad input in
``tests/cases/checks/`` and passes only when each check says FAIL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - bad input
     - what fails
   * - scan shift
     - ``scan_chains_wrong.txt``, a chain report with one flop moved from chain 3 to chain 4
     - chains 3 and 4 differ from the report in length and polarity
   * - reset
     - ``reset_x_band_stub.v``, a partition whose ``algn_ready`` flop has no reset
     - ``algn_ready`` unknown in all 800 samples
   * - reset, top
     - ``reset_x_top_stub.v``, a top whose control outputs leave reset cleanly but whose ``LO_PHASE`` register has no reset
     - the ``LO_PHASE`` word of the answer has 24 unknown bits, the other items pass
   * - SLVT and utilization
     - ``utilization_band.def``, ``utilization_top.def`` and ``utilization_band.lef``
     - 81% SLVT, strip utilization 1.156
   * - Gray, clocks, timing
     - ``flat_skewed/``, a small two-level netlist with delay chains, without parasitics
     - a spread of 486 ps, ``core_clk`` insertion of 630 ps, setup slack of -800 ps
   * - clocks, OCV
     - ``clock_ocv/``, a top whose ``core_clk`` splits after one buffer into two chains of five hold buffers, with the partition of ``flat_skewed/`` and derates of 20%
     - ``core_clk`` skew and worst pair of 193.2 ps, where the late arrivals spread by 17.1 ps
   * - netlist bench
     - ``bench_cut_band5.sed``, which ties ``lo_valid`` of ``u_band5`` low in a copy of the top's netlist
     - the phase step fails from its first composite word, and ``u_band5`` sees no ``lo_valid``
   * - mutant proof
     - ``derotator_limited_valid.patch``, the reset of ``limited_valid`` dropped, so that a sample held in the saturation stage leaves after a core reset in mid-traffic (release 1.1: ``derotator_delay_valid_35.patch``, the reset of ``delay_valid[35]`` dropped)
     - NOT EQUIVALENT, a counterexample in frame 54 (release 1.1: frame 53)
   * - mutant proof, synthesis filter
     - ``synth_filter_low_compare_15.patch``, bit 15 of the same sum inverted where the lower saturation compares it
     - NOT EQUIVALENT, a counterexample in frame 2
   * - mutant proof, delay line flags
     - ``derotator_flags_kept_9.patch``, the resets of both the valid and the marker flag of bank 1, stage 9, dropped, so that a stale marker leaves with a stale sample
     - NOT EQUIVALENT, a counterexample in frame 53
   * - mutant proof, q sum
     - ``tone_disc_sum_bit_26_dump.patch``, bit 26 of the q sum cleared at the window's last add
     - NOT EQUIVALENT, a counterexample in frame 23
   * - mutant proof, read side
     - ``lane_align_sample_reset.patch``, the resets of both the sample register's q half and its valid flag dropped
     - NOT EQUIVALENT, a counterexample in frame 4
   * - partition abstract
     - ``abstract_moved.sed``, which moves ``algn_go`` one track along the east edge in a copy of the partition's LEF
     - one pin shape missing and one new
   * - spare cells
     - ``tests/cases/spares/spare_moved.sed``, which moves ``spare_cfg_flop_0`` to the south-west corner in a copy of the partition's DEF, against the spare report
     - cluster ``cfg``, its flop 81.6 um from the center
   * - spare cells, base
     - ``tests/cases/spares/spare_deleted.sed``, which takes ``spare_derot_and2_0`` out of the spares by its name in a copy of the partition's DEF, against that DEF
     - cluster ``derot``, one spare missing

The bench's bad input is an edit rather than a netlist, so it follows the
netlist of the chosen stage. The target checks that the edit changed the
copy, so a netlist whose format it no longer matches cannot pass unseen.
All these inputs gave FAIL (exit code 1) with the netlists of the routed
build of commit c176f67. The mutant proof's control, added later, gave NOT
EQUIVALENT (exit code 1) in ``make checks-bad-inputs`` on commit 56f1781,
where every other bad input failed as well. The top's reset stub was added
with release 1.1, and its line of the target, run alone, gave FAIL (exit
code 1) with 24 unknown bits in the ``LO_PHASE`` word and every other item
passing. The whole target was not run again after that change.

The two spare inputs came with the spare cells. Their lines of the
target, run alone on the placed and on the routed DEF of the partition,
gave FAIL (exit code 1), and the same DEF gave PASS against either
reference.

The four mutant proof inputs came with the proofs of the changed top's
survivors. Each was run alone through ``scripts/prove_mutant.sh`` and gave
NOT EQUIVALENT (exit code 1), in the frames that the table gives, and
``derotator_limited_valid`` gave NOT EQUIVALENT again with the changed
script. The whole target was not run with them.

The OCV input came with the measure at SS with OCV. Its line of the
target, run alone, gave FAIL (exit code 1) on the skew and the worst pair
with every other item passing. The clock check that took skew between
late arrivals passed the same input at 17.1 ps. The whole target was not
run with it.

Known limits
------------

* The partition's bench run ``+test=status`` fails in the simulator's
  four-state mode (``PARITY_ERROR`` stays set after its write-one-to-clear,
  tone phases 127 to 129 and samples 2044 to 2049 differ, ``STATUS`` reads
  0x303), while it passes in Verilator, which sign-off runs. The cause was
  not examined, and the simulator's exit code 0 on that run does not show
  the failure: its log must be read.
* Flat timing has little to spare on the routed strip: +2.3 ps of setup
  and +1.3 ps of hold.
* The clock trees and the hold buffers raise the center region from 0.517
  when placed to 0.545, against the top's target of 0.52.
* The partition's own 120 ps bound on its Gray pointers is not applied
  flat, which the Gray spread check covers.
* The clock check takes the rising edge at every sink. The worst pair is
  taken over all pairs of sinks, whether or not a path joins them.
* The reset check drives one traffic pattern with aligned lanes and no
  configuration writes, so it shows unknown outputs on those paths only.
  It reads the top's registers once, so ``ALIGN_LOST``,
  ``OVERFLOW_COUNT`` and ``ALIGN_LOSS_COUNT`` are seen at their reset
  values only.
* The netlist bench runs without timing, so it shows function and cycle
  counts of the netlists. Their timing is the flat and sign-off checks'.
