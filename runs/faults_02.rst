faults_02: a commit cut in one band, a copy without a slot, and an old acknowledge
==================================================================================

Simulation at the block's ports found three faults left by release 1.4,
of the same two mechanisms that faults_01 mended: a commit whose first
window a lane reset cuts, and a clear handshake that completes against a
side that has not cleared. Each was mended at its cause in one change of
the RTL (``223116b``), laid out once (layout_07), and each has a test in
the project's own benches that was run on the RTL before (``1cdbed8``)
and after the change. The documents give the mended rules (``50f079c``),
and a review of them with the documents only (design review R50 to R62)
led to a second pass over the documents (``1a70856``).

A lane reset that cuts the first window in one band only
--------------------------------------------------------

The top ended a pending commit at the first ``tone_commit`` of any band
(``commit_arrived = |(tone_commit_in & tone_valid_in)``). A band's
derotator takes ``HARMONIC``, ``STATIC_PHASE`` and ``GAIN`` only at its own
``tone_commit``, and its discriminator ``TONE_CAL`` only with the tagged
window's sum. With ``band1_rx_rst_n`` falling 7 cycles after the landing,
band 1's tagged window was cut while the other seven reached the fusion,
the commit stopped pending, and band 1 kept rotating with the old settings
after the realign, while its active registers read the new ones, until the
next commit. The top now keeps a record of the bands whose tagged window
has arrived since the commit packet and ends the commit only when all
eight have. A band that was cut lands again at sample 0 of the next
stream, with the others.

A lane reset just before the slot
---------------------------------

Each band copied its shadows at its own marker slot. A band whose lane
reset put its read side in CLEAR a few cycles before the slot had no slot
and copied only at sample 0 of the next stream, so for a while its active
registers differed from the others', and with ``CORR_HOLD`` in the commit
the seven bands ignored ``lo_valid`` words that the cut band still took.
The clear of such a band reaches every band as a hunt at most five cycles
after the slot that it missed (its ready register, the top's input, hunt
and output registers, the band's input register). Each band now lands at
its slot as before, so the tagged window and its NCO frequency are
unchanged, but copies its shadows eight cycles later, and a hunt in
between cancels the copy in every band. All eight bands then copy in the
same cycle or none does. The NCO takes the frequency of the tagged window
from the shadow, since the copy now follows the window's start. The
active registers, ``PARITY_ERROR`` and ``CORR_HOLD`` move eight cycles
later than in release 1.4.

Two one-cycle acquisition resets
--------------------------------

The output FIFO took the other side's acknowledge as a level. A second
one-cycle ``acq_rst_n`` pulse that fell about 6.2 ns after the first, in
the core cycle before the write side dropped its acknowledge, found that
acknowledge still up at the read side's first edge out of reset. The read
side took it as the answer, cleared its pointer and dropped the request,
then read the one word written after the first handshake, while the write
side cleared its pointer for the new request: the read pointer ended one
ahead, the FIFO read as holding 127 words, and old entries left as valid
words. Back-to-back core resets reach the write side the same way. Each
side now holds its request for eight of its own cycles after its reset
before it takes an acknowledge. The round trip to an acknowledge that
answers the request is at most about 6 ns with a late synchronizer stage
on each side, against 8 ns (acq) and 8.9 ns (core) for the guard and the
reset's two cycles. A side clears its own pointer when it takes the
acknowledge. The elastic buffers already held each request for 15 cycles.

FIFO writes now resume at the 12th core edge after ``acq_rst_n`` rises at
the latest (13th with a late stage), where release 1.4 resumed by the 9th
(12th). These figures come from a scratch testbench that pulsed the
read-side reset for 1, 4 and 30 cycles at 60 offsets over the clocks'
phases, with the synchronizer model resolving on time and late, and are
not part of the committed benches.

Tests, before and after
-----------------------

Each test ran on the RTL of ``1cdbed8`` (before) and of ``223116b``
(after), the top and partition benches in Verilator as sign-off runs them
(``signoff run ... --only lock,design,bench``) and the unit bench in the
simulator. On the old RTL the whole top bench failed exactly the three
new runs and passed the other nine.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - test
     - before the mend
     - after
   * - ``commit_split`` (top bench, after ``align`` at skew 0), ``band1_rx_rst_n`` 10 cycles after the landing for 20 cycles, case ``lane_cut``
     - ``commit split: STATUS 00000020 after window 48 was cut in band 1 alone, expected the commit pending``, then the new stream differs from the model from ``composite word 725``
     - BENCH PASS, ``aligned again on marker 14`` and the stream on the new settings from window 0
   * - ``commit_sweep`` (top bench, after ``align`` at skew 8), the lane reset of band 1, 4 or 7 at every cycle from 12 before the landing to 12 after it, active ``NCO_FREQ`` of all bands read from 20 cycles after the pin, and one ``CORR_HOLD`` commit met 2 cycles before the landing
     - ``band 1 pin -7 cycles from the landing: 7 of 8 bands copied the commit, active NCO_FREQ 100000 400800 ...`` at pins -7 to -2 for bands 1, 4 and 7; the stream after the realign differs at +8, +10 and +12; the ``CORR_HOLD`` point gives ``7 of 8 bands copied the commit, active HARMONIC 000018 000017 ... 000005 ...`` and the stream from marker 13 differs
     - BENCH PASS, ``every band copied with the pin 1 cycles from the landing or later, none before`` for each band
   * - ``acq_double`` (top bench, after ``scan_clocks``), 51 pairs of one-cycle ``acq_rst_n`` pulses, the first 0.619 ns before a core edge, the second rising in 20 ps steps around the core edge 7 cycles later
     - ``the stream after them differs from the model`` at the pair rising 0.080 ns before that edge; a scratch map of 720 pairs failed with the first pulse 0.587 to 0.667 ns before a core edge, in windows 5 to 85 ps wide
     - BENCH PASS
   * - FIFO unit bench (``make bench-units``), two resets of the read side, and of the write side, 4 to 14 ns apart in 20 ps steps at every edge relation, synchronizers on time and one edge late
     - ``read resets 5.360 ns apart, edge bin 7, 0% late: word 247839 delivered after word 247893``; failing pairs, read side 4 on time and 312 late, write side 108 on time and 477 late
     - BENCH PASS, 19,038 pairs
   * - partition bench ``copy`` (after ``entries``), five commits reading the active registers at C+7 and C+8, a hunt at C+7 and one at C+8
     - ``commit at marker 1, register 08 in C+7: ... answers 00112345, expected 00100000``; ``active settings after a hunt in C+7, copy cancelled: register 08 reads 00100000, expected 00112345``
     - BENCH PASS

Six partition runs (``status``, ``bands``, ``hold``, ``hold_commit``,
``hold_parity``, ``hold_reset``) failed on the mended RTL at first.
``status``, ``hold_parity``, ``hold_commit`` and ``hold_reset`` had timed
a check to the slot, which now belongs to the copy, and ``bands``,
``hold``, ``status`` and ``hold_commit`` wrote shadows while
``cfg_commit`` was up, which the partition's contract forbids and the top
never does.
The bench now waits for each commit to come back before it writes and
reports any write while ``cfg_commit`` is 1, and the model takes
``CORR_HOLD`` from the copy. In the ``corr_hold`` case the fourth commit
moved from marker 7 to marker 6, so that a first held window falls one
cycle after the copy. The whole partition bench then passed, 17 of 17,
and failed on the old RTL in 6 runs.

Not run or open
---------------

* Two ``core_rst_n`` pulses in a row have no test at the block's ports:
  nothing is written between them, so on the old RTL 3,510 pairs (2 to
  9 ns apart in 20 ps steps over 10 phase bins) let no wrong word out. The
  unit bench covers the write side's guard.
* ``acq_double`` covers one band of phase relations at the block's ports;
  the unit bench sweeps all of them.
* The rule that a commit lands again for a band cut in one stream and
  counted over several streams (design review R55) has no test of two
  streams, and a band whose marker an empty buffer delays (R53) has none.
* The top bench's runs now take 25 to 31 s of their 40 s budget;
  ``commit_sweep`` is the longest at about 5.5 s alone.
* The resume bound of FIFO writes after ``acq_rst_n`` comes from a
  scratch testbench, as said above.
