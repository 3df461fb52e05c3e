faults_01: three faults of the commit and the clock-domain crossings
====================================================================

Release 1.4 starts from one RTL that holds the changes of releases 1.1 and
1.3, which had been patches in ``eco/`` (commit ``d93fc59``). Simulation
at the block's ports and a reading of the crossings found three faults in
it. Each was mended at its cause in one change of the RTL (``c594873``),
and each has a test in the project's own benches that was run on the RTL
before and after the change (``97cb0bd``, ``e53b407``, ``f87f624``). The
documents give the mended behaviour (``dafa52c``).

A commit lost when its first window is cut
------------------------------------------

A band applied a pending commit only once (``commit_done`` in
``brc_band_cfg`` held while ``cfg_commit`` was 1), and the tag of the
first window after the landing went with a window that a realign, a hunt
after a falling ready flag or a lane reset cut short. No ``tone_commit``
then reached the top, ``STATUS`` bit 9 stayed 1 and every later write was
refused. ``commit_done`` now falls whenever the read side leaves RUN, so a
commit that is still pending lands again at sample 0 of the next stream.
``algn_go`` goes out only when all eight bands hold, so the commit lands
in every band in the same cycle, and window 0 of the new stream carries
``tone_commit``.

Clear requests that needed a clock edge
---------------------------------------

Each side of the elastic buffer (``wr_request``, ``rd_request``) and of
the output FIFO (``read_request``, ``write_request``) raised its clear
request in a synchronous reset branch, so with its clock stopped the other
side never saw the reset. A band whose rx clock stopped with its lane reset
low stayed in RUN on an empty buffer and the block stayed aligned; an
acquisition reset with ``acq_clk`` stopped let the write side fill the
FIFO and count the drops. Each request is now a flop set asynchronously by
its synchronized reset, which scan mode holds released, and the FIFO's
write side takes the synchronized core reset instead of ``top_rst_n``.

The pointer clear racing its request
------------------------------------

A side zeroed its pointer on the same edge as it raised its request. The
pointer crosses on a synchronizer bounded at 120 ps and the request on one
bounded at 800 ps, so the jump could arrive first and read as a full FIFO
(64 in Gray code is the full pattern of 0). A side now zeroes its pointer
for its own request only once the other side acknowledges, so the other
side is already blocked. The elastic buffer got the same change. The
crossing reasons of both levels say how the clear is covered.

Tests, before and after
-----------------------

Each test ran on the RTL of ``d93fc59`` (before) and of ``c594873``
(after), in Verilator as sign-off runs it, and the unit bench in the
simulator.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - test
     - before the mend
     - after
   * - ``commit_cut`` (top bench, after ``pending``), a realign 11 cycles and a lane reset of band 6 14 cycles after the commit header
     - ``STATUS 00000220 after window 0 of the new stream, the commit is still pending``; ``active WEIGHT[0] ... reads 000000a1, expected 00000013``; ``STATUS 00000228, a write packet after the commit was refused``
     - BENCH PASS
   * - ``lane_stop`` (top bench, after ``resets``), bands 4 and 7 with their rx clock stopped for 300 and 220 core cycles
     - ``top STATUS 00ff0500 30 cycles after band 4 lost its lane and clock``; ``ALIGN_LOSS_COUNT 0 ... expected 1``; ``band 4 STATUS 00000301``
     - BENCH PASS, the aligned state ends 6 to 8 cycles after the pin
   * - ``acq_stop`` (top bench, after ``overflow``), ``acq_clk`` stopped for 150 core cycles
     - ``OVERFLOW_COUNT 86 and STATUS 00ff0102``
     - BENCH PASS
   * - ``core_stop`` (top bench, after ``settings``), ``core_clk`` stopped for 150 core cycles
     - ``39 composite words delivered after core_rst_n fell with core_clk stopped``
     - BENCH PASS
   * - FIFO unit bench (``make bench-units``), 200 acquisition resets with a synchronizer model that resolves a changed bit one edge late at random
     - 7 lines ``overflow counted for word 1878 with at most 60 words stored, 3 write edges after the read side's reset``
     - BENCH PASS, 0 overflows for words that a clear dropped

The lane-stop test first allowed 12 cycles from the pin to the end of the
aligned state. It was held to the Interface's 8 cycles afterwards
(``e53b407``) and passed at 8.

Mutants
-------

On the mended RTL sign-off's mutant check caught 28 of 30 in the partition
(20 of 20 control) and 26 of 30 in the top (18 of 20 control). One
partition survivor was in the new code: ``scan_mode`` stuck at 1 in
``buffer_reset_n``, since no run checked that a core reset takes the
band's elastic buffer through CLEAR. The partition's ``core_reset`` run
now reads ``STATUS`` and ``OCCUPANCY`` right after a mid-traffic and a
one-cycle core reset (``f87f624``). With that line changed to a constant 1
in a scratch copy, the run gave ``register 10 reads 00000000, expected
00000400``. The release run signoff_06 caught 29 of 30 (20 of 20 control);
the survivor is the CORDIC constant mutant that mutant_proofs_01 proves.

Open
----

* A band's core-side clear request still follows its registered
  ``core_rst_n`` input, so with ``core_clk`` stopped the rx side of a band
  clears only once the clock runs, before the reset can end.
* The partition's bench run ``+test=status`` fails in the simulator's
  four-state mode (``PARITY_ERROR`` stays set after its clear, ``STATUS``
  0x303) and passes in Verilator. The cause was not examined.
* Equivalence of the routed netlists with the mended RTL is sign-off's
  ``equiv`` check; the flow's own equivalence proof ran on the placed
  partition in CI only.
