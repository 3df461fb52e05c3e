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
same rules, before its RTL was written. A run
named in the last column is one of the testbench runs listed
in the design descriptions (``designs/brc_top.json`` and
``designs/brc_band.json``).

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
     - the scan shift check on the routed netlists (``make checks-eco``)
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
     - the scan shift check on the routed netlists of the base and of the ECO (``make checks-eco``)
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
