mutant_proofs_01: the partition's last two mutant survivors
===========================================================

At seed 11 the sign-off's mutant check caught 27 of the partition's 30
drawn mutants once the bench gaps were closed (commit d34271e). Of the
three survivors the equivalence checker had proved the CORDIC angle bit
equal to the original, and it gave no answer on the other two within 1,200
s, with the registers after reset chosen or left free. Both change no port
of their module by our reading of the RTL (Project checks, Mutant proofs),
so there was no test to write and the proof had to come from another tool.

The sign-off names survivor 27 as the reset stuck at 1 in
``delay_valid[k] <= 1'b0``. In its mutated netlist the mutant's select
reaches only the reset write of entry 37 (``6'h25``), so the patch
``derotator_delay_valid_37`` drops that write alone.

Attempts
--------

We gave Yosys and ABC a proof module with the original and the mutant side
by side, registers at zero and every input free, the clock gates turned
into clock enables. The results, in the order they ran:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - model
     - engine
     - result
   * - derotator, latches kept, two-phase clocking
     - property-directed reachability
     - no answer after 28 minutes, stopped
   * - derotator, clock enables
     - property-directed reachability
     - no answer after 20 minutes, stopped
   * - derotator, clock enables
     - signal correspondence, then property-directed reachability
     - no answer in 1,200 s
   * - derotator, clock enables
     - signal correspondence, then ``dprove``
     - EQUIVALENT in 55 s (interpolation on 1,636 registers)
   * - read side and tone discriminator, clock enables
     - ``dprove``
     - no answer in 278 s; with induction depth 16, none after 28 minutes, stopped
   * - the same with the tag parity and the dump fact asserted
     - ``dprove``
     - no answer after 25 minutes, stopped
   * - the dump fact on the original alone (lemma)
     - property-directed reachability
     - proved in 0.2 s; negated, a counterexample at frame 23
   * - proof module with the dump fact as a constraint
     - signal correspondence with constraints, then ``dprove``
     - EQUIVALENT in 68 s; 55 of 1,955 registers left after correspondence

The derotator needed only the correspondence ahead of the engine, which
the engine alone never reached on the multipliers. The tone discriminator
needed the fact that the integrator dumps an odd number of cycles after it
loads its tag, which holds only because the read side never leaves a gap
inside a window. With that fact proved on the original and then assumed,
nothing else was left to find.

Control
-------

The same mutant one stage further up the delay line should be visible: a
valid flag left at entry 35 reaches the rotation 12 cycles after the reset
and can meet the first coefficient that a ``lo_valid`` brings. The script
gave NOT EQUIVALENT with a counterexample in frame 53 (exit 1). In a
prototype run of the same engines, entry 36 came out EQUIVALENT, so the proofs separate the
two cases at the cycle that the RTL gives. The control joins
``make checks-bad-inputs``, which passed on commit 56f1781 with every bad
input failing its check, this one included.

Figures
-------

``make mutant-proofs`` on commit 90352f0 took 268.5 s, one
thread, while the equivalence checker ran its CORDIC proof beside it::

  prove_mutant: derotator_delay_valid_37 EQUIVALENT
  prove_mutant: tone_disc_lemma proved
  prove_mutant: tone_disc_sum_tag EQUIVALENT

In that run the derotator's correspondence merged no register by itself,
and the engine's induction closed the proof at depth 16 (1,635 registers
left before it). The tone discriminator's correspondence left 55 of 1,955
registers, and interpolation closed them in 0.2 s. The CORDIC proof was
repeated with the patches in their new place and again gave EQUIVALENT
(exit 0).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutant
     - before
     - after
   * - ``cordic_angle_down``
     - proved (equivalence checker)
     - proved (equivalence checker)
   * - ``derotator_delay_valid_37``
     - survivor, no answer
     - proved, about 200 s
   * - ``tone_disc_sum_tag``
     - survivor, no answer
     - proved, about 90 s

Unchecked: the proofs hold ``scan_en`` low. With it high the mutated
derotator can show its stale slot in RTL, but there the netlist shifts its
chains instead, and the sign-off's mutant check sets such cases aside too.
