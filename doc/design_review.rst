Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and had only the requirements and the plan. Each finding below comes
with the case that fails, the fix now in the specification, and the test or
run that covers it. Rows R17 to R20 come from a second review of the same
plan. Rows R21 to R24 come from a review of the layout closure, which
changed the top's pin plan, power grid, hold repair and scan chains. Rows
R25 to R28 come from a review of release 1.2's power changes in the
partition (the banked delay line and the whole products), under the same
rules, with co-simulations of the old and new units of its own. Rows R29 to
R37 come from a review of release 1.3's ``CORR_HOLD`` setting, under the
same rules, before its RTL was written. Rows R38 to R49 come from a review
of release 1.4's outline and its clear handshake and commit rules, under
the same rules. Of these, R39, R41, R43, R46 and R47 are fixed and R48 in
part, and the others stay open. Rows R50 to R62 come from a review of
release 1.5's commit copy and clear handshake rules, under the same rules,
after its RTL was written and with its documents only. Rows R63 to R66
come from a review of release 1.6's acknowledge rule of the output FIFO,
under the same rules, with its RTL and documents and scratch simulations
of the FIFO alone. A run named in the
last column is one of the testbench runs listed in the design descriptions
(``designs/brc_top.json`` and ``designs/brc_band.json``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With 8 words of skew and a 32-word marker period, a write side that restarts just after the early lane's marker lets band 0 hold marker k+1 while band 7 holds marker k. The marker flags still coincide every period, so the 64-sample error is silent.
     - ``algn_go`` only when all eight ready flags rise within 22 core cycles of the earliest one; a band held longer gets ``algn_hunt``.
     - top bench runs ``align`` at skew 0 and 8 (restarts swept over a marker period, bit-exact against the model), on RTL and netlist
   * - R2
     - serious
     - The coefficient was ready 42 cycles after a window's first sample while that sample leaves the delay line at 48, so samples 10 to 15 of every window took the next window's correction.
     - Exactly 48 cycles from a window's first sample to its coefficient, with six alignment registers after the correction register, outside the loop.
     - top bench run ``phase_step`` (bit-exact), partition bench run ``lo_step``, and the partition's coefficient assertion
   * - R3
     - serious
     - A commit at the end of every packet let one target change per marker, so per-band settings landed over seven marker periods.
     - Writes load shadows only, and one commit packet lands in all bands at the next common marker.
     - top bench run ``settings``
   * - R4
     - serious
     - A registered ``comp_ready`` loses a word when ready falls and repeats one when it rises.
     - ``comp_ready`` holds the output register directly, a registered copy throttles SRAM reads, and a two-entry skid stage covers the read in flight.
     - top bench run ``ready``
   * - R5
     - serious
     - A pending commit held ``cfg_in_ready`` low. With a lane down no marker came and only a core reset freed the port.
     - While a commit is pending, reads and realign packets are served, and an unaligned commit lands at the marker that ``algn_go`` releases.
     - top bench run ``pending``
   * - R6
     - serious
     - A 48 um center region put the top's cells and SRAMs at 90% utilization.
     - Top utilization counted over a center region of about 80 um, SRAMs as two facing pairs.
     - top floorplan and placement, and the floorplan check
   * - R7
     - moderate
     - The latest band started 3 words from underflow, so drift was covered one way only.
     - A fixed wait of 16 core cycles after the last ready flag, so bands start with about 13 to 21 words and have about 10 words of drift either way.
     - top bench runs ``workload`` (start fill of every buffer, then rx phase drift) and ``align`` with rx phase drift
   * - R8
     - moderate
     - Ready low 32, high 1, low 32 meets the ready rule on average yet fills 86 words, and the write pointer lapped the read pointer.
     - The FIFO is sized for 32 low cycles in any 400; beyond that whole words are dropped and counted, and an unread entry is never overwritten.
     - top bench run ``overflow``
   * - R9
     - moderate
     - Clock-gated settings saw no clock during reset and kept power-up values, so parity flagged at once.
     - Every clock gate's enable includes its domain's synchronous reset.
     - the four-state simulation after reset, and the status checks after each reset in run ``resets``
   * - R10
     - moderate
     - FIFO writes started at alignment while the delay line and filters still held old samples, so about 55 wrong words were written.
     - The write enable is the aligned state delayed by the fixed latency of the data path, and the filter inputs are zero until the first aligned sample.
     - the first-word comparison after every alignment whose composite words the top bench compares
   * - R11
     - moderate
     - The repeated samples in a marker slot carry the tone two samples late and bias the window's phase.
     - The discriminator leaves marker samples out of its sum.
     - bit-exact tone phase in the partition bench and composite words in the top bench
   * - R12
     - moderate
     - The inverse DFT with 3 bits of growth wraps near full scale.
     - 4 bits of growth and saturation at the final rounding.
     - top bench run ``fullscale``
   * - R13
     - moderate
     - The composite outputs count from the acq_clk pin, which leaves about 255 ps for insertion at the output registers, not 350.
     - acq_clk tree held between about 150 and 230 ps, output registers ungated and next to their pins.
     - top timing at SS and the clock insertion script: acq_clk 135.2 to 209.0 ps on the routed top of top_route_05, the earliest a synchronizer's first stage on its early tap
   * - R14
     - moderate
     - A partition budget counted against the clock pin fails every output by the partition's own insertion.
     - Partition budgets count from the mean clock arrival at its registers, and flat timing checks that the shares add up.
     - partition sign-off ``sdc`` and ``slack`` (route_03), and flat timing on the routed strip of top_route_05 (setup +2.3 ps, hold +1.3 ps)
   * - R15
     - minor
     - M7 is vertical in ASAP7 and cannot carry the long east-west nets.
     - East-west top nets on M6, north-south drops on M7.
     - top global routing report: no overflow in top_route_05 (17 tracks on M6 in top_route_04, taken out at their causes), and a clean detailed route
   * - R16
     - not a fault
     - The configuration outputs looked 300 ps short when timed against the clock pin.
     - None. They are timed against the mean clock arrival, which leaves about 260 ps.
     - top sign-off ``sdc`` and ``slack``, which pass in signoff_01
   * - R17
     - serious
     - Discarding words during a hunt never removes a backlog, because reads and writes run at the same rate. A band hunted with 11 words stored meets its next marker 11 words late, so the bands drift apart by 11 words every round and never align.
     - After a reset, ``algn_hunt`` or a realign request, the read side first drains the buffer at one word a cycle, markers included, until it is empty, and only then searches.
     - top bench runs ``align`` at skew 8, ``align_lane`` and ``resets``, and partition bench run ``lane_reset`` (lane running through the reset, first marker after CLEAR held)
   * - R18
     - serious
     - A band tone near half a turn reads +0.499 at one start and -0.499 at the next. The unwrap keeps the whole turn, which moves band 8's correction by about 113 degrees with no error flagged.
     - A calibrated tone phase ``TONE_CAL`` a band is taken out before the unwrap, and the unwrap starts from that difference wrapped to half a turn.
     - case ``half_turn``, bit-exact in the top bench run ``fullscale`` from all 8 start markers and in the partition bench run ``fullscale`` from its 4 partition starts
   * - R19
     - serious
     - A write held at its header while a commit is pending blocks the reads and realign packets behind it on the single input stream.
     - A write packet is never held. While a commit is pending it is taken in whole, changes no shadow and sets ``WRITE_REFUSED``.
     - top bench run ``pending``
   * - R20
     - serious
     - After a one-cycle ``acq_rst_n`` pulse the read side restarts at zero while the write side still holds 20, so stale words leave as valid and new ones are dropped. The elastic buffers have the same fault after a short core reset.
     - A clear handshake on every two-clock buffer. Each side holds its pointer at zero until the other side has acknowledged, through a synchronizer, that its own pointer is cleared.
     - top bench run ``resets`` with one-cycle reset pulses, and partition bench runs ``core_reset`` (one-cycle core resets) and ``entries`` (lane resets down to a 300 ps pulse)
   * - R21
     - serious
     - The shift mode gave the top's functional inputs 3 ns on the hold side, as if a tester held them. At the chip these inputs come from the PHYs, the memory controller and the host, which shift as well, and the sign-off's shift budget allows no more than 0 ps (an early run failed on 425 inputs).
     - Back to 0 ps. The hold padding of those inputs stays, and is most of the top's hold buffers.
     - the early sign-off run of the top in CI, and the top's sign-off ``sdc`` check (signoff_03)
   * - R22
     - serious
     - The SRAM grid's stacks to M8 with two rows of cuts raised the drop through the stacks over an SRAM from about 0.16 to 0.47 ohm, which puts the top's worst VSS drop near 16 mV against 14 mV.
     - Four rows again, with the pairs still 1.6 um clear of the SRAM's edges.
     - the top's sign-off ``ir`` check (signoff_03)
   * - R23
     - minor
     - The specification said that hold is repaired in the sign-off modes only, while the stock repair at global routing, on the flow's constraints, added 182 of the top's hold buffers.
     - The specification names that exception.
     - none, a wording fault
   * - R24
     - minor
     - The integration notes gave the old north pin order and said that the block's LEF draws its M9 straps as obstruction only.
     - Both follow the layout now.
     - the hand-off views in ``build/brc_top/final``
   * - R25
     - serious
     - Release 1.2 has 146 fewer registers a partition, so every partition chain is about 18 flops shorter and every chain of the block about 146 shift cycles shorter. A test program that still unloads after release 1.1's 5,502 cycles reads every response about 146 bits early, and every pattern fails.
     - No change that takes registers out can keep the shift length. The integration notes give the lengths of release 1.2 as the scan shift check measures them on the routed netlists, and the README says that they changed.
     - the scan shift check on the routed netlists (``make checks-routed``)
   * - R26
     - minor
     - The one-hot turn register of the delay line's banks kept any pattern that a scan load left in it. With 0000 every bank's clock gate stays shut and the partition sends zeros until the next core reset (62,367 differing samples in 100,000 cycles of a co-simulation against release 1.1).
     - A fresh turn enters at bank 0 whenever banks 0 to 2 are idle, so any pattern becomes a single turn within three cycles, and the four single turns pass as before.
     - assertion ``one_turn`` in every partition bench run, for the patterns after reset; the recovery from the others by reading of the RTL only
   * - R27
     - minor
     - The specification called the delay line's output register its 48th stage, while a sample passes 13 registers on its way through.
     - The specification counts the line in cycles of delay.
     - none, a wording fault
   * - R28
     - minor
     - The Project checks document and the proof scripts still named mutant patches of release 1.1's delay line, which no longer apply to the RTL.
     - The proofs and the bad input of the proof script follow the RTL of release 1.2. The old patches stay with the record of their proofs, for the RTL of release 1.1.
     - ``make mutant-proofs`` and ``make checks-bad-inputs``
   * - R29
     - serious
     - Bands 0 to 7 carry harmonics 1 to 8. A host that holds the block by writing 0x10 to ``HARMONIC`` at target 15 and committing also sets every band's ``h`` to 0. Nothing shows during the hold, but the release by 0x00 at target 15 gives every band ``c = s``, so no band is corrected and no error is flagged.
     - The specification holds the block by writing each band's own ``HARMONIC``, its ``h`` with bit 4 set, to targets 0 to 7 and one commit, and releases it the same way.
     - the specification's text only; the partition runs ``hold`` write and read back the whole register
   * - R30
     - moderate
     - Markers every 64 words, cycles at the partition pins from ``algn_go``. A commit that clears the bit at the slot of sample 256 (cycle 258) meets window 14's ``lo_valid`` at 261, so windows 14 and 15 take fresh coefficients 32 samples before the marker, while the commit's other settings start at window 16. The commit rule said that every setting applies from the ``tone_commit`` window.
     - The request fixes the hold and the release at the first window whose LO phase arrives after the commit, and reading the bit there keeps the change to two registers and one gate at the derotator. The specification records the exception and its reason, and the commit rule names it.
     - partition run ``hold``, which checks the first window held and released against the rule, bit-exact
   * - R31
     - moderate
     - With the tone off, each band's unwrap follows noise and can end whole turns away. One turn lost in band 7 (weight 1,285 in 2**15) moves ``L`` by 0.039 turn, so after a release by commit alone band 7's correction is 0.31 turn off until the next realign, and nothing is flagged.
     - After a hold with the tone off, the tone is switched on again and the bit is cleared by a commit together with a realign packet, so that the unwrap starts again from ``TONE_CAL``. The specification says so, and that the realign sets ``ALIGN_LOST``.
     - the specification's text only; no bench run takes the tone out
   * - R32
     - moderate
     - Markers every 64 words. A host that sends the write and the commit and switches the tone off at once has windows 4 and 5 measured without the tone taken before the commit lands at sample 128, and window 5's coefficient is then held for the whole capture.
     - The tone is switched off only once the top's ``STATUS`` bit 9 (commit pending) reads 0. The specification says so.
     - the specification's text only
   * - R33
     - serious
     - The rebuild of release 1.3 stitches the spare flops into the scan chains, so every chain of the block is longer than release 1.2's, and a test program with the old lengths reads every response early.
     - The integration notes give release 1.3's lengths as the scan shift check measures them on the routed netlists, and the README says that they changed. The metal change moves no chain.
     - the scan shift check on the routed netlists (``make checks-routed``)
   * - R34
     - minor
     - The write data registers have no reset, so during a core reset bit 4 follows the host's data while ``HARMONIC``'s shadow gate is open. A shadow bit loaded on that gate's enable would read 1 after a reset held with the data at all ones, and the next commit would hold every band at the zero coefficient.
     - The new shadow bit and its parity term are 0 while the core reset is asserted, whatever the write data. The specification says so.
     - partition run ``hold_reset``, with the write data at all ones through the core reset
   * - R35
     - moderate
     - Every case of the project had markers every 32 or 64 words, so the first held window's ``lo_valid`` always came 3 cycles after the commit, and a derotator reading the bit anywhere from 2 cycles before to 13 cycles after the pin would pass.
     - A partition case with markers every 33 words, with commits where the first held window's ``lo_valid`` comes 1 and 15 cycles after the commit, the LO phase moving every window and ``h`` not 0.
     - partition run ``hold``
   * - R36
     - not a fault
     - A write packet followed at once by a commit packet reaches the band's shadow at least two cycles before the commit can land, as the rule for a write meeting a commit needs.
     - None.
     - partition run ``hold_commit`` for the boundary at the partition pins
   * - R37
     - not a fault
     - The hold drops the valid only, so ``lo_valid`` keeps its cycle, the first window released gets its coefficient 48 cycles after its first sample as R2 needs, and the loop stays at 11 cycles.
     - None.
     - the check ``coefficient_at_window`` in the partition run ``hold``
   * - R38
     - moderate
     - The partition is 59.832 um wide so that its M5 tracks (pitch 0.048 um, 0.012 um from each edge) stay on the top's tracks when it is mirrored. The step from one partition to the next is 59.832 + 2.16 = 61.992 um, which is 1291.5 pitches. With the M5 tracks at 0.012 + 0.048k, ``u_band0``, 2, 4 and 6 (west edges 0.864, 124.848, 360.288 and 484.272 um) are on them, while every south pin of ``u_band1``, 3, 5 and 7 (62.856, 186.840, 422.280 and 546.264 um) lies 0.024 um between two top tracks. Their 51 lane ports cannot stand on a track right below the pins they drive, as the integration notes say, and each lane wire must jog or reach an off-track pin.
     - A partition 59.616 um wide (0.432 um times 138, 58.0% at 3,435.1 um2), with the M5 tracks of both levels at 0.024 + 0.048k, so that the partition's tracks are symmetric and every step (61.776 um) is a whole number of pitches. With the center region unchanged the die is 605.232 x 102.6 um (62,096.8 um2). The floorplan check compares the x of every partition pin with the top's tracks.
     - open: no test yet
   * - R39
     - minor
     - The Die size section gives the height as 46 rows of 2.16 um. ASAP7's rows are 0.27 um high, so 99.36 um is 368 rows and 2.16 um is eight of them. A floorplan script or check that takes 46 as the row count builds or expects the wrong rows.
     - The specification gives 368 rows of 0.27 um, and says that the height, the channels and the south margin are multiples of 2.16 um (eight rows).
     - the specification, Die size (368 rows of 0.27 um)
   * - R40
     - minor
     - With the outline fixed, the top's placed utilization of 51.2% is 0.2 point above the floorplan check's lower bound of 51%, which is 21.7 um2 of cells. The Spare cells section reports that new partition timing views alone moved the top's placed utilization by 0.3 point. A run whose buffering falls by that much fails the check at 50.9% with nothing wrong, and the fixed outline leaves no way to pass it.
     - A center region of 108.0 um (0.432 um times 250), which places the top at 51.8%. With the partition of R38 the die is 603.936 x 102.6 um (61,963.8 um2, 5.9 to 1), and the x positions and the bump columns (11.664 to 592.272 um) follow from it.
     - open: no test yet
   * - R41
     - minor
     - The Die size section takes its figures from the placed levels of release 1.4, while the specification and the integration notes both say that this is release 1.3, and the integration notes say that the outline, the partitions' outlines and the pins are those of release 1.0. Whatever release 1.4 changed in the outline, the pin x positions or the bump columns, a chip team reading the integration notes is not told of it.
     - Both documents name release 1.4 and what it changed, and the integration notes give the old and the new outline and say that the chip's placement and bump map must follow.
     - the specification's opening and the integration notes' opening and Outline and pins
   * - R42
     - not a fault
     - Recomputed from the figures given: 3,435.1 / 0.58 = 5,922.6 um2 (59.61 um at 99.36 um) and 5,561.1 / 0.52 = 10,694.4 um2 (107.6 um), utilizations of 57.8% and 51.2% placed and 59.7% and 54.2% routed, 8 x 59.832 + 109.296 + 8 x 2.16 + 2 x 0.864 = 606.96 um, 2.16 + 99.36 + 1.08 = 102.6 um, 62,274.1 um2 and 5.9 to 1. The partition (5,944.9 um2) and the block are under their limits of 6,074 and 63,161 um2, the channels are 2.16 um against 12 um, the x positions of the integration notes follow, and the bump columns are centered (303.48 um) at a quarter and three quarters of the height.
     - None.
     - the specification, Die size, and the integration notes, Outline and pins and Power (arithmetic only)
   * - R43
     - moderate
     - A one-cycle ``acq_rst_n`` pulse ends its handshake, and the write side sees the request fall, drops its acknowledge and writes two words. A second one-cycle pulse starts before the read side's synchronizer shows the acknowledge low. The read side takes the old acknowledge as the answer and, once its reset ends, drops its request, sees the acknowledge fall and reads the two words that the second reset should have discarded. The write side has meanwhile seen the new request and cleared its pointer, so the read side is left 2 ahead of it, counts 126 words and sends old entries as valid, which is the fault of R20.
     - Each side of the FIFO holds its request for eight of its own cycles after its reset before it takes an acknowledge, longer than the round trip, as the elastic buffers do with 15, and the other side clears its pointer while it sees the request. Waiting for the acknowledge to fall, as first proposed, hangs when the second request rises before the other side has seen the first one fall. Release 1.6 takes an acknowledge at once when it has been seen low since the side's previous request ended, and serves the guard only otherwise (R63 to R66). The Interface's Resets section says so.
     - the top testbench's ``acq_double`` run (51 pairs of one-cycle ``acq_rst_n`` pulses, 20 ps apart across the end of the first handshake), and the output FIFO's unit bench (two resets of either side, 4 to 14 ns apart in 20 ps steps at every edge relation, on time and late)
   * - R44
     - moderate
     - The Resets section has a requesting side clear its own pointer when it sees the acknowledge, but the rows for ``acq_rst_n`` and the lane reset say that the side clears, and the specification gives every control register a synchronous reset. Take a lane reset with the rx clock running and 13 words stored. If the write pointer takes that reset, it goes from Gray 001011 to 0 at the first rx edge, up to 1.78 ns after the pin, while the request may reach the read side's synchronizer a core cycle later and resolve late. The read side in RUN can then see 0 or a mix of the two values, read words that are not there and set the sticky ``BUF_ERROR``, which the lane reset keeps. For the FIFO the same early clear decides whether a full FIFO counts an overflow at its last counted core edge.
     - The pointer of a requesting side, and its Gray copy, keep their values through the reset until the acknowledge is seen, and the domain's reset does not clear them directly. The Resets section and each reset's row say so.
     - open: no test yet
   * - R45
     - moderate
     - The integration notes only need each domain's clock to run when its own reset rises, so the memory controller may stop ``acq_clk`` while ``core_rst_n`` is pulsed. The FIFO write side then holds its request with no acknowledge, alignment restarts when the core reset ends, and with the lanes running the top can align before ``acq_clk`` starts. The words from sample index 0 find the write side clearing and are dropped. When ``acq_clk`` starts, the first word delivered is a later one, no status bit shows it (the core reset clears ``ALIGN_LOST``), and the documents say neither which word comes first nor whether the dropped words count in ``OVERFLOW_COUNT``.
     - ``algn_go`` waits until the FIFO's clear handshake has ended, so that every stream enters the FIFO from sample index 0. The Interface's ``core_rst_n`` row says so, and the integration notes say that alignment after a core reset waits for ``acq_clk``.
     - open: no test yet
   * - R46
     - moderate
     - ``core_rst_n`` falls with ``comp_valid`` at 1 and ``comp_ready`` at 0. The row for a falling reset pin says that ``comp_valid`` falls at once, while the row for the composite word in the output register says that the word stays until it is taken and that stored words go on leaving for up to four acq edges, which needs ``comp_valid`` at 1. The valid/ready rule also forbids dropping a valid word before it moves. A testbench written from the Interface document cannot predict ``comp_valid``.
     - The reset pin row names each pin's own ports. ``core_rst_n`` drops ``cfg_in_ready`` and ``cfg_out_valid`` at once, ``acq_rst_n`` drops ``comp_valid`` at once, and a core reset leaves ``comp_valid`` to the FIFO read side as the other row gives.
     - the Interface, Further rules (documents only), and the top testbench's ``core_stop`` run
   * - R47
     - minor
     - ``band3_rx_rst_n`` falls 5 core cycles before a marker slot while a commit is pending. Band 3 is in CLEAR from the third core edge, but the other bands are hunted only after the aligned state ends (edges 6 to 8) and the hunt has passed the top's output and the partitions' input registers, so they read the slot and copy their shadows, and band 3 copies them only at sample 0 of the next stream. Until then the active copies differ, against the rule that all eight copy in the same core cycle. If the commit sets ``CORR_HOLD``, the seven bands ignore every ``lo_valid`` after the slot while band 3 still takes the one of a window that it completed before its CLEAR, so band 3 is held on a later window's coefficient than the others for the whole hold, and nothing is flagged.
     - Every band copies its shadows eight cycles after the landing, unless a hunt reaches the bands in between, which then cancels the copy in all of them. Band 3's clear reaches the other bands as a hunt at most five cycles after the slot that band 3 missed, so all eight copy together or none does, and ``CORR_HOLD`` takes effect in every band in the same cycle. The Interface's Configuration packets section and the Partition interface say so.
     - the top testbench's ``commit_sweep`` run (a lane reset of band 1, 4 or 7 at every cycle from 12 before the landing to 12 after it, active ``NCO_FREQ`` read in all bands, and one ``CORR_HOLD`` commit met in this way against the model), and the partition testbench's ``copy`` run (a hunt at C+7 cancels the copy, one at C+8 does not)
   * - R48
     - moderate
     - Markers every 64 words. ``band3_rx_clk`` stops for 20 rx cycles with its reset high, so band 3 reads its markers 40 core cycles after the others, which the integration notes accept until a realign. A commit then lands in the other seven bands at their slot in cycle C, their first window's ``tone_commit`` reaches the top at about C+30, and ``cfg_commit`` is low at the bands by about C+33. Band 3's slot at C+40 finds no commit, so band 3 never copies its shadows, ``STATUS`` bit 9 reads 0, and the realign that follows does not land it again. While band 3's buffer was empty, its repeated samples also entered the fusion with its weight, so every band's correction moved, not band 3's alone.
     - A band whose read in RUN finds its buffer empty drops its ready flag, so the top leaves the aligned state and realigns as on a lane reset, and a pending commit lands at sample 0 of the new stream in all eight bands. The top keeps a commit pending until all eight bands have sent ``tone_commit``. The integration notes say that a stopped rx clock with the reset high ends the alignment.
     - in part: the top keeps a commit pending until every band has sent ``tone_commit`` (the top testbench's ``commit_split`` run). A band with an empty buffer still keeps its ready flag: open, no test yet
   * - R49
     - not a fault
     - A lane reset's request rises with the pin, with or without an rx clock, and is captured at the first or second core edge. It then passes the second synchronizer stage, the read side's state register, the band's ready register, the top's input register and the aligned register, so the aligned state ends at edge 6 or 7, or 8 where a stage resolves late. The overflow window of a full FIFO at ``acq_rst_n`` (two edges in RTL, three, and four with a late stage) follows from the same two stages.
     - None.
     - the Interface, Loss of alignment and Requests that meet
   * - R50
     - moderate
     - Markers every 64 words. A commit that sets ``CORR_HOLD`` lands at slot 128 (cycle 130 at the partition pins) and a realign reaches the pins at cycle 131, so no band copies. Window 7 was complete by cycle 129, and its ``lo_valid`` at 149 finds the active bit at 0 and is taken, while the rule in samples (``16*w+27 >= n``) and the read row say that window 7 is held and that 0x09 reads the new value from cycle 138. The commit lands again at sample 0 of the next stream and holds it on window 7's coefficient, not window 6's.
     - The Correction hold section states the rule through the copy: a window follows the last copy made by the cycle of its ``lo_valid``, a cancelled copy changes no window, and the held, released and read rows apply when the copy is made.
     - the Interface, Correction hold (documents only); the top testbench's ``commit_sweep`` run, whose ``CORR_HOLD`` commit is cancelled and lands at sample 0 of the next stream
   * - R51
     - moderate
     - ``acq_clk`` stops before ``core_rst_n`` falls and runs again about 1 us after it rises. The FIFO write side holds its request with no acknowledge and writes nothing, while the top realigns after about 0.2 us and its words are dropped. The stream then starts in the FIFO at a later word, against the rule that every stream starts at sample index 0, and no rule says whether those words count as overflow.
     - The same case as R45, whose fix stands.
     - open, as R45
   * - R52
     - moderate
     - The four clear requests of every two-clock buffer (18 flip-flops) are set asynchronously by their synchronized resets and are on no scan chain, so test can neither set nor observe them, against the requirement of full scan.
     - None in this release. A request must rise with its reset pin while its clock is stopped, and a scan flip-flop ORed with the synchronized reset in front of the other side's synchronizer would put logic on a crossing. The specification's Resets and modes section names these flip-flops, with the reset synchronizers' stages, as the ones off the chains.
     - the specification, Resets and modes (documents only)
   * - R53
     - minor
     - Markers at slot 128, and band 5's buffer runs empty at the word before the marker, so band 5 repeats a word, sets ``BUF_ERROR`` and reads its marker one word later. It lands at cycle 132 and tags window 9 while the others land at 130 and tag window 8, and a hunt at 140 cancels band 5's copy but not the others'. The rule that all bands land and copy in the same cycle does not hold.
     - The Configuration packets section says that a band whose buffer ran empty in RUN lands, copies and takes the settings at its own first slot, and that the commit ends with that band's tagged window. ``BUF_ERROR`` and ``MARKER_MISMATCH`` show the case.
     - the Interface, Configuration packets (documents only); open: no test
   * - R54
     - minor
     - The Partition interface gave ``stat_error`` for a bad parity bit at ``g+12+n``, one cycle after the sticky ``PARITY_ERROR``, while every partition port is registered, which would put it at ``g+13+n``.
     - Not a fault of the design: ``stat_error`` and the sticky bit load from the same parity check, so both show it from ``g+12+n``. The Partition interface says so.
     - the partition testbench's ``status`` and ``hold_parity`` runs
   * - R55
     - minor
     - Band 3's tagged window is cut in stream A and the other seven arrive, and in stream B band 6's is cut and band 3's arrives. Whether the top counts band 6's arrival from stream A, and ends the commit, is not stated.
     - The top counts each band's tagged window since the commit packet, over as many streams as it takes, because a band keeps the settings that it took with its tagged window. The Configuration packets section and the Partition interface say so.
     - the Interface, Configuration packets (documents only); open: no test of two streams
   * - R56
     - minor
     - The documents do not say how early ``cfg_commit`` must be up at the partition pins, or the commit packet taken at the ports, for the commit to land at a given slot.
     - The Partition interface gives ``cfg_commit`` at the pin in cycle ``g+1+n`` or earlier for slot sample ``n``, and the Configuration packets section gives the first slot in the sample registers at least three cycles after the header is taken.
     - the Partition interface and the Interface, Configuration packets (documents only)
   * - R57
     - minor
     - The cycle in which a hunt at the pins stops the stream is not given, although the cancelled copy and the windows that count as complete follow from it, and the Further rules say that the read side ignores a hunt in CLEAR, which reads against a hunt that cancels the copy in every band.
     - The Partition interface gives the last sample in the sample register at ``h+1`` for a hunt at the pin in cycle ``h``, and says that the hunt cancels the copy in whatever state the read side is.
     - the Partition interface (documents only)
   * - R58
     - minor
     - A write of ``NCO_FREQ`` at the partition pins while ``cfg_commit`` is 1, three cycles after the landing, has no stated outcome, since the tagged window takes the frequency from the shadow.
     - The Partition interface says that the window takes ``NCO_FREQ`` from the shadow at its first sample and that a write while ``cfg_commit`` is 1 is outside the partition's contract. At the ports such a write is refused.
     - the Partition interface (documents only)
   * - R59
     - minor
     - The specification says that the hold takes effect one or two windows before the other settings, but its own release procedure (a commit with a realign) lands at the held marker, where both act from window 0.
     - The specification's ``CORR_HOLD`` section gives that exception.
     - the specification, CORR_HOLD (documents only)
   * - R60
     - minor
     - The Resets section says that a side in reset raises its clear request without a clock edge, but a band receives ``core_rst_n`` through registers, so the core side of its elastic buffer raises its request only at core clock edges.
     - The Resets section names that side as the exception.
     - the Interface, Resets (documents only); the band's registered reset stays as it is
   * - R61
     - minor
     - The ``acq_rst_n`` row gives FIFO writes resuming by the 12th core edge after the pin rises, but with ``acq_clk`` stopped the read side's reset cannot end.
     - The row gives the bound with ``acq_clk`` running.
     - the Interface, Resets (documents only)
   * - R62
     - not a fault
     - A requesting side zeroes its pointer at the edge at which it drops its request, so the other side sees the request fall and the pointer jump through two synchronizers at once and might judge a pointer that is partly old. The ``core_rst_n`` row also said that the FIFO write side returns to its reset value, while the specification says that the pointers take no reset.
     - The other side drops its own acknowledge one edge after it sees the request fall and judges nothing until then, and a bit that changed at an edge is taken by the next one, so the jump is seen whole. The ``core_rst_n`` row now names the write side's control and says that its pointer waits for the handshake.
     - the top's crossing reasons, and the output FIFO's unit bench
   * - R63
     - serious
     - Read reset, write reset 2.9 ns later, read reset 5.6 ns after the first, all one cycle, with the write side's first stage for the read request resolving late twice. The write reset drops the write side's acknowledge, which arms the read side, and once that reset ends the write side raises its acknowledge again from the first request, still in its synchronizer. The read side takes it for its second request, the write side writes a word before it sees that request, and the read side ends one word ahead: 127 old entries leave as valid words.
     - A side in reset raises its acknowledge again only 8 of its own cycles after its reset ends, so that the answer comes from a view of the request newer than the other side's release. The Interface's Resets section says so.
     - the output FIFO's unit bench (three resets, read, write, read and the mirror, each 0 to 8 ns after the one before in 200 ps steps, synchronizer bits late at random); the scratch case of the review fails before and passes after
   * - R64
     - moderate
     - ``core_clk`` stops just after the read side has released its first request and before the write side has dropped its acknowledge, and a second acquisition reset follows. The read side's guard runs out on ``acq_clk`` alone and takes the old acknowledge. When ``core_clk`` restarts, the write side sees the old gap, writes a word and only then sees the new request. The case was already open in release 1.5 (one of 20,000 random trials).
     - None in the RTL, which would need a guard that counts the write side's cycles. The integration notes require ``core_clk`` to run from the fall of ``acq_rst_n`` until 20 core cycles after it rises. ``acq_clk`` may stop during a core reset, which the review found safe.
     - open: no test at the block's ports; the review's scratch case fails with the RTL of release 1.5 and 1.6
   * - R65
     - minor
     - The ``acq_rst_n`` row gave writes resuming by the 12th core edge (13th late), which release 1.5 did not meet (13th or 14th), and gives no figure for a reset of under 4 ns, which resumes by the 9th edge after the fall, or for a close second reset, which resumes by the 14th after the rise.
     - The row gives the 7th edge after the rise, or the 9th after the fall where later, one edge more for each late stage, and the 14th after the rise for a reset within 16 acq cycles of the previous one.
     - the top testbench's ``acq_resume`` run, and its ``acq_close`` run for the 14th edge after a close second reset; the late stages in the unit bench and a timing model only
   * - R66
     - minor
     - The Interface's handshake paragraph, the FIFO's header comment and R43's fix still described release 1.5's rule.
     - All three give the rule of release 1.6.
     - documents only
