mutant_proofs_02: the changed top's six survivors of release 1.2
================================================================

The changed top's mutant check draws its mutants over the whole block,
partitions included. In the release run signoff_05 six of them survived
the benches, four of the 30 drawn over all modules and two of the 20 in
control logic. We took each change from the run's ``mutants.csv`` and its
mutated netlist, looked for a promise of the specification that it breaks,
and found none: by our reading each changes no port. So each got a proof
instead of a test, or as much of one as the tools gave, made by
``scripts/prove_mutant.sh`` on the RTL of ``rtl/`` with the mutant written
as a patch in ``tests/cases/mutants``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - survivor
     - change in the mutated netlist
     - case
   * - 1
     - ``u_band3.u_lane_align``: the reset of ``sample_q`` dropped, so the
       register takes the slot's word in the first cycle of a reset
     - ``lane_align_sample_q_reset``
   * - 5
     - ``u_band6.u_tone_disc``: ``sum_q[26]`` stuck at 0 on the hold side
       of ``if (mix3_valid)``, so the bit clears in every cycle without an
       add
     - ``tone_disc_sum_bit_26``
   * - 17
     - ``u_synth_filter``: bit 2 of ``branch_sum[2]`` (imaginary half)
       inverted where ``rounded`` compares it with the lower limit
     - ``synth_filter_low_compare_2``
   * - 27
     - ``u_band2.u_derotator``: ``g_bank[1].stage_marker[7]`` reset to 1
     - ``derotator_marker_set_7``
   * - 100, 105
     - ``u_band1`` and ``u_band0``: the reset write of
       ``g_bank[1].stage_marker[9]`` disabled, so the flag keeps its value
       through a reset
     - ``derotator_marker_kept_9``

The reasons why no port shows them are in the Project checks document
(Mutant proofs). In short, the saturation limit is a multiple of 8, the
delay line moves a marker flag only beside its valid flag, the q sum is
read only right after an add, and the stale sample word of survivor 1
never has its valid flag set.

Attempts
--------

The equivalence checker ran the synthesis filter's case twice and gave
INCONCLUSIVE, with no relation between the registers found, after 990 s
and, with its job file as it stands, after 910 s.
Yosys and ABC then proved it in 14 s, since the correspondence of the two
versions leaves no register and the remaining miter is unsatisfiable. The
two delay line cases closed at once with the derotator proof module of
release 1.1 (``dprove``).

The sum bit took three tries. ``dprove`` on the read side and
discriminator gave no answer in 30 minutes, and property-directed
reachability none in 17 minutes. With the window facts of the lemma as
constraints and the sums asserted equal after an add, ``dprove`` again gave
no answer in 25 minutes. Asserting every CORDIC stage that holds a window
as well made the claim inductive, and induction over three cycles closed
it in about three minutes.

Survivor 1 is not proved whole. The read side alone closes in a second.
For the read side, discriminator and derotator together (a wrapper that
wires them as ``brc_band`` does), ``dprove`` gave no answer in 20 minutes
with the outputs alone asserted, and none in 30 minutes with every data
stage also asserted equal while its valid flag is set. Proofs of the
discriminator and of the derotator alone, each taken twice with a free q
half in cycles without a valid sample, gave no answer in 30 minutes:
induction found counterexamples at once, and the bounded check over 64
cycles did not finish. The multipliers seem to be the obstacle. A miter of
two 12 by 14 bit multipliers with equal inputs, given as two sets of
variables, got no answer from ABC's solver in 24 minutes, while the SMT
solver Yices proved the same claim in under a second. With Yices and every
register of the two versions asserted equal (data registers while their
valid flags are set), induction over one cycle gave no answer in 20
minutes on the whole path, and none on the derotator alone in 25 minutes.
None of these models stays in the project.

Bad inputs
----------

Each new proof module has a bad input, a patch that does change a port.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - case
     - change
     - result
   * - ``synth_filter_low_compare_15``
     - bit 15 of the same sum inverted where it is compared
     - NOT EQUIVALENT, frame 2
   * - ``derotator_flags_kept_9``
     - resets of both flags of bank 1, stage 9, dropped
     - NOT EQUIVALENT, frame 53
   * - ``tone_disc_sum_bit_26_dump``
     - bit 26 of the q sum cleared at the window's last add
     - NOT EQUIVALENT, frame 23
   * - ``lane_align_sample_reset``
     - resets of the sample register's q half and its valid flag dropped
     - NOT EQUIVALENT, frame 4

As a check of the patch itself, the marker case with the valid flag of the
same stage also set by the reset gave NOT EQUIVALENT.

Figures
-------

The last runs, one thread each, with the script as it stands:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - survivor
     - before
     - after
   * - 1
     - survivor, no proof
     - read side proved (1 s); the rest not proved
   * - 5
     - survivor, no proof
     - proved (296 s, the induction closing at depth 3)
   * - 17
     - survivor, no proof
     - proved (14 s); equivalence checker INCONCLUSIVE at 910 s
   * - 27
     - survivor, no proof
     - proved (27 s)
   * - 100, 105
     - survivor, no proof
     - proved (30 s)

``tone_disc_sum_tag`` gave EQUIVALENT (59 s) and ``derotator_limited_valid``
NOT EQUIVALENT (186 s, frame 54) with the changed script, as before.

Not checked: the proofs hold ``scan_en`` low. The patches are of ``rtl/``,
the partition of release 1.2 as the changed top of that release uses it,
and were not run on the copy that release 1.3's patches in ``eco/`` make.
The sign-off's mutant check was not run again, and it would still count
these six, since it knows no proof of the project's. No bench, model or
RTL file changed. The bench runs of the partition, the top and the changed
top passed all the same (17, 25 and 25 items, with ``signoff run ...
--only bench``) in a clone of ``ab14744`` with these files added.
