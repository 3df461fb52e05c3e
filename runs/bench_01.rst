bench_01: the benches' last loose tolerances
============================================

The bench gaps were closed at commit d34271e with the tolerances taken to
the specification's figures, but three checks kept their first bounds:

* ``OCCUPANCY`` in RUN was accepted anywhere from 2 to 30 words, the
  buffer's error thresholds, where the Interface document (Further rules)
  gives 11 to 19 words at the start. The top bench already used 11 to 19.
* ``stat_error`` after a commit with bad parity was accepted within 4
  cycles of the commit's marker slot. The Partition interface document gave
  no cycle for it.
* The top bench accepted an acquisition reset that discards up to 400
  words, its search window for the stream's next word. The Interface
  document said that every stored word is lost, but gave no count.

Changes
-------

* The partition bench reads ``OCCUPANCY`` in the first half of each
  compared run and expects 11 to 19 words, then reads it again at the end
  and expects it within one word of the first, since the lane clock is
  locked to half the core clock and the bench adds no drift. The register
  sweep of the entries run expects 11 to 19 words as well.
* ``stat_error`` rises in the cycle after the marker slot is in the sample
  register (``g+3+n`` for slot sample ``n``), which the Partition interface
  document now gives, and the bench expects it exactly there. It must still
  be 0 up to the slot.
* The Interface document (Resets) now says that writes resume at most 8
  core cycles after ``acq_rst_n`` rises, and that the words lost are those
  stored when the reset begins and one a core cycle from then until writes
  resume. The top bench bounds the loss by that: the FIFO peak of the
  specification (under 40 words), the skid stage, the read in flight and
  the output register, plus the reset's length in core cycles and 8.

Figures
-------

A scratch Verilator build of the bench read ``OCCUPANCY`` 12 in the first
half of the workload, phase step and full-scale runs, and again within one
word at their ends. In the status run, ``stat_error`` was 0 at the slot and
1 from the next cycle on. All twelve runs passed. A scratch build of the
top bench with a probe on the FIFO's write side saw writes resume 4.8 and
6.8 core cycles after a 10-cycle and a 1-cycle acquisition reset. Those
resets discarded 18 and 12 words, against bounds of 62 and 53, and all
twelve top runs passed.

The sign-off command's bench, coverage and mutant checks on the partition
with the new bench (``--only bench,coverage,mutants``, default draw): bench
17 of 17 items passed, coverage 99.6% of lines and 99.5% of branches,
mutants 29 of 30 and control 20 of 20, as before the change. At seed 11 the
mutant check still catches 27 of 30, and its three survivors are the ones
that mutant_proofs_01 proves to change no port.

The top's bench, coverage and mutant checks with the new top bench (commit
0ac516b): bench 25 of 25 items passed, coverage 99.2% of lines and 98.8% of
branches, mutants 26 of 30 and control 19 of 20, the same as in signoff_03.

A whole sign-off of the partition at commit 6c753fa, on the layout that
make builds from the release's flow inputs, gave SIGNOFF PASS with 28
checks passed (lock included, since the locked limits stood beside the
checkout) and record 18 of 18, in 26 minutes on four threads. Its figures
equal the release run's: setup +4.052 ps, hold +3.802 ps, power 9.8247 mW.
