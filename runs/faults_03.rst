faults_03: FIFO writes held back after every acquisition reset
==============================================================

Release 1.5 made each side of the output FIFO hold its clear request for
eight of its own cycles after its reset before it took an acknowledge
(faults_02). The guard was served after every reset, however long ago the
previous handshake had ended, so FIFO writes resumed only at the 13th or
14th core clock edge after ``acq_rst_n`` rose, where release 1.4 resumed
by the 8th, and each acquisition reset lost five or six more composite
words. The Interface's figure for release 1.5 (the 12th edge, 13th with a
late synchronizer stage) was not met either. The rule was mended in one
change of the RTL (``487f12a``, with ``afd7ad9`` after a review of the
mended rule found a case that it broke, and ``59a4fbe`` for the header
comment) and laid out again (layout_08).

Cause and fix
-------------

The read side counted its guard from the release of its synchronized
reset, two acq edges after the pin, and took the acknowledge at the 11th
acq edge after the pin at the earliest (8.0 to 8.8 ns). The write side
then needs two synchronizer edges to see the request fall, one edge to
drop its acknowledge and one to write. Yet only an acknowledge left over
from a handshake that ended within the round trip can be taken for a new
request.

Each side now keeps a flag that it has seen the other side's acknowledge
low since its own last release. The flag takes no reset, so that it
outlasts a reset that follows a release closely. A side takes the
acknowledge as soon as its reset has ended if the flag is set, and
otherwise after the guard of eight cycles, as before. The guard now
serves only when the other side never saw the gap between two close
requests and kept its acknowledge up, in which case it also kept its
pointer clear throughout. The release is gated by the side's own
synchronized reset, so that the flag is not spent while the reset is
still low. Both sides take the same rule. The elastic buffers keep their
guard of 15 cycles, which delays no stated figure.

A review of this rule with the RTL, the documents and scratch simulations
of the FIFO alone (design review R63 to R66) found that a side's own reset
also drops its acknowledge, which arms the other side, and that once a
short reset ends the side raised its acknowledge again from a request
that had already ended, still in its synchronizer. With a read reset, a
write reset 2.9 ns later and a second read reset 5.6 ns after the first,
and one synchronizer bit resolving late, the read side took that
acknowledge for its second request and ran one word ahead. A side now
answers only 8 of its own cycles after its reset ends (``afd7ad9``), so
that its answer comes from a view of the request newer than any release
that the other side made before it saw the low. A lone reset of either
side is not affected, because the answering side is not in reset; when
both sides were reset, writes resume up to about 8 cycles later than
before. The review also found that a stopped ``core_clk`` can defeat the
guard (R64, open since release 1.5); the integration notes now require
``core_clk`` to run from the fall of ``acq_rst_n`` until 20 core cycles
after it rises.

Resume figures
--------------

Without late synchronizer stages, a timing model of the handshake over
the phases of both clocks and reset lengths of 1 to 40 acq cycles puts
the first write after the reset at the 5th to 7th core edge after the
pin rises when the acknowledge is already up as the reset ends, and at
the 8th or 9th core edge after the pin fell when it is not (resets of one
to three acq cycles). A one-cycle reset can thus resume at the 9th edge
after the rise, in about 8% of phases. That path is release 1.4's, whose
"at most 8 core cycles after ``acq_rst_n`` rises" did not allow for it.
The Interface now states the figure in this form, one edge later for each
late synchronizer stage. A reset that falls less than 16 acq cycles after
the previous one rose can meet the old acknowledge, and is then bounded
by the guard: the release at the 11th acq edge after the rise gives the
13th or 14th core edge.

Tests, before and after
-----------------------

The top bench ran in Verilator as sign-off runs it (``signoff run ...
--only lock,design,bench``), the unit bench in the simulator, on the RTL
of ``8b80446`` (before) and of ``487f12a`` (after), and the top bench
again on ``afd7ad9`` with the same figures. A scratch copy of the
top bench that probed the FIFO's write enable (not committed) agreed with
the port-level figure of ``acq_resume`` in every trial.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - test
     - before the mend
     - after
   * - ``acq_resume`` (top bench, after ``ready``), 60 resets of 1 to 40 acq cycles at random phases, every fourth of one cycle, the FIFO full when the pin falls
     - ``acquisition reset 0 (27 acq cycles from 11243.572 ns): writes resumed at core edge 13 after acq_rst_n rose``; with the check lifted in a scratch copy, 13th edge 32 times and 14th 28 times
     - BENCH PASS: 5th edge once, 6th 32 times, 7th 15 times, 8th 12 times (one- and two-cycle resets, within the 9th after the fall)
   * - ``acq_double`` (top bench, scratch probe), 51 pairs of one-cycle resets, the second within the first's round trip
     - writes after the second pulse at the 13th edge (49) and 14th (2)
     - 8th edge (46) and 9th (5); the bench bounds the lost words by the 14th
   * - FIFO unit bench, two resets of either side 4 to 20 ns apart in 20 ps steps at every edge relation, on time and late
     - (sweep to 14 ns in release 1.5) BENCH PASS
     - BENCH PASS, 30,438 pairs; the first side saw the acknowledge low again by 8.6 ns (12.6 ns late) on the read side and 8.7 ns (12.2 ns) on the write side, and the sweep checks that its last step lies beyond that
   * - FIFO unit bench, three resets (read, write, read and the mirror), each 0 to 8 ns after the one before in 200 ps steps, synchronizer bits late at random, 3,362 triples
     - on ``487f12a``: ``write, read, write resets, 2.4 and 3.8 ns apart: word 2075569 lost outside a clear`` and two more triples; the review's scratch case of R63 ends with 128 old words delivered
     - on ``afd7ad9``: BENCH PASS; the review's scratch case passes

Mutated handshakes in the unit bench: a release that ignores both the
flag and the guard delivers words out of order (``word 392357 delivered
after word 392411``), and one that takes the flag without the guard
deadlocks when the other side missed the gap (``the FIFO did not run
empty``). The sweep's own check fired when the sweep was cut at 10 ns.

Not run or open
---------------

* R64, a stopped ``core_clk`` during an acquisition reset's handshake, is
  left to the integration notes and has no test at the block's ports; the
  review's scratch case still fails with the RTL of both releases.

* The guard path (the other side missing the gap) and late synchronizer
  stages are exercised in the unit bench only. The top bench uses the
  plain two-stage synchronizer.
* The 14th-edge bound for a close reset and the 9th-edge case of a
  one-cycle reset come from the timing model; the bench's 15 one-cycle
  resets did not land on the 9th edge after the rise.
* ``acq_resume`` reads the resume edge from 67 stored words and two
  overflows after the pin falls. Fewer stored words would make the edge
  read early by as many; the test fails when the FIFO was not full, and
  its reading was checked against the probe only in the scratch copy.
