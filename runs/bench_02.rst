bench_02: the read side's guard seen at the ports
=================================================

A one-line fault in the output FIFO passed every test of release 1.6: the
read side's guard counter reset to all ones instead of zero
(``read_guard <= '1`` in ``rtl/brc_out_fifo.sv``). The counter then wraps
to zero at the first edge out of reset, and the guard lasts nine
``acq_clk`` cycles instead of eight.

Why no test saw it
------------------

The guard serves only when a second acquisition reset falls so soon after
the first that the core side never sees the read side's request drop, and
so keeps its acknowledge up. ``acq_resume`` spaces its resets far apart, so
the read side always takes the acknowledge at once. ``acq_double`` does
reach the guard, but it bounds the lost words by the FIFO's peak
occupancy plus four, while it runs with ``comp_ready`` high and a few
words stored, so one edge more of guard left it well inside its bound.
The FIFO's unit bench checks order and loss, not the resume edge.

Test
----

``acq_close`` (top bench, after ``align_lane``) fills the FIFO as
``acq_resume`` does, so that the stored words are known, and then gives two
resets. The first lasts 6 to 40 acq cycles, so that the acknowledge is up
when it ends. The second falls 2 to 4 acq cycles after the first rose,
which spans the read side's release of the first request and the core
cycle after it, and lasts 1 to 8 cycles, every fourth trial one cycle.
Phases are random and clear of every clock edge. The bench reads the first
write from the words lost at the ports and holds it to the Interface's
figure for a reset within 16 acq cycles of the previous one: the 14th core
edge after the second rise. Counted through the handshake, the guard's
release at the 11th acq edge after that rise, and the first write 13.9
core periods after it at the latest.

``resume_trial`` was split into the fill, the pulse and the count, which
both tests share. ``acq_resume`` gives the same 60 edges as before.

Figures
-------

Scratch Verilator builds of the top bench, with the sign-off command's
options, ``+test=align_lane +skew=8 +next=acq_close`` (commit ``33262e9``):

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - RTL
     - first write after the second rise, core edge (trials)
     - run
   * - release 1.6
     - 5 (1), 6 (24), 7 (7), 8 (10), 9 (1), 13 (6), 14 (11)
     - BENCH PASS
   * - guard reset to all ones
     - 5 (1), 6 (21), 7 (16), 8 (5), 14 (6), 15 (11)
     - BENCH FAIL, 11 errors

The 17 trials at the 13th and 14th edge are those in which the guard
served. The first error of the faulty copy reads::

  acquisition resets 57 (8 acq cycles from 19427.485 ns, then 8 from
  19435.896 ns): writes resumed at core edge 15 after acq_rst_n rose again,
  at most 14 expected

The sign-off command's bench on the new bench list (``--only
lock,design,bench``): 25 of 25 items passed.

Not covered
-----------

* The bound is met exactly (14th edge), so the test leaves no margin for a
  change of the handshake that adds less than one edge.
* The write side's guard has the same form. A core reset restarts
  alignment, and FIFO writes then wait for the first aligned sample, far
  longer than any guard, so by our reasoning one cycle more of that guard
  changes nothing at the ports. That was not simulated.
* Late synchronizer stages are still exercised in the FIFO's unit bench
  only.
