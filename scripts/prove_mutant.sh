#!/usr/bin/env bash
# Proves a surviving mutant equal to the original RTL at every port of its
# module, with Yosys and ABC. Both versions are elaborated and their clock
# gates turned into clock enables. Where the proof module assumes a fact of
# the original, a lemma module proves that fact on the original alone first.
# Registers start at zero and inputs are free, with the scan enable low.
# Exit 0 is a proof, 1 a counterexample, 2 no answer or a failed step.
# Usage: scripts/prove_mutant.sh NAME WORK_DIR
set -uo pipefail

# Any exit without a verdict, a shell error included, is no answer
verdict=
trap '[ -n "$verdict" ] || exit 2' EXIT

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/mutants
name=${1:?mutant name}
work=$(realpath -m "${2:?work folder}")
budget=${PROOF_SECONDS:-1800}

fail() {
  echo "prove_mutant: $*" >&2
  exit 2
}

case $name in
  derotator_marker_set_7 | derotator_marker_kept_9 | derotator_flags_kept_9 | derotator_limited_valid)
    top=brc_derotator
    proof=derotator_proof
    lemma=
    sources=(brc_tables_pkg.sv brc_clock_gate.sv brc_trig_table.sv brc_derotator.sv)
    extra=()
    original_probes=()
    mutant_probes=() ;;
  synth_filter_low_compare_2 | synth_filter_low_compare_15)
    top=brc_synth_filter
    proof=synth_filter_proof
    lemma=
    sources=(brc_synth_coef_pkg.sv brc_synth_filter.sv)
    gated=no
    extra=()
    original_probes=()
    mutant_probes=() ;;
  tone_disc_sum_bit_26 | tone_disc_sum_bit_26_dump)
    top=window_path
    proof=window_sum_proof
    lemma=window_sum_lemma
    sources=(brc_tables_pkg.sv brc_clock_gate.sv brc_trig_table.sv brc_cordic.sv brc_lane_align.sv brc_tone_disc.sv)
    extra=("$cases/window_path.sv")
    # The q sum, the unwrap's last difference and every CORDIC stage in both
    # versions, and the flags that say which of them are in use
    mutant_probes=(sum_q difference_last "u_tone_disc.u_cordic.g_stage[7].g_angle.phase_q=phase")
    for stage in $(seq 0 6); do
      for part in x y z; do
        mutant_probes+=("u_tone_disc.u_cordic.g_stage[$stage].g_vector.${part}_q=${part}_$stage")
      done
    done
    original_probes=("${mutant_probes[@]}" mix3_valid mix3_start sum_done angle_done angle_first)
    for stage in $(seq 0 7); do
      original_probes+=("u_tone_disc.u_cordic.g_stage[$stage].valid_q=valid_$stage")
    done
    engine=induction ;;
  lane_align_sample_q_reset | lane_align_sample_reset)
    top=brc_lane_align
    proof=lane_align_proof
    lemma=
    sources=(brc_lane_align.sv)
    gated=no
    extra=()
    original_probes=()
    mutant_probes=()
    engine=induction ;;
  tone_disc_sum_tag)
    top=window_path
    proof=tone_disc_proof
    lemma=tone_disc_lemma
    sources=(brc_tables_pkg.sv brc_clock_gate.sv brc_trig_table.sv brc_cordic.sv brc_lane_align.sv brc_tone_disc.sv)
    extra=("$cases/window_path.sv")
    original_probes=(sum_done mix3_valid mix3_start sum_tag)
    mutant_probes=(sum_tag_stored) ;;
  *)
    fail "unknown mutant $name" ;;
esac

rm -rf "$work"
mkdir -p "$work/mutant/rtl" || fail "cannot make $work"

# Mutant sources
for source in "${sources[@]}"; do
  cp "$root/rtl/$source" "$work/mutant/rtl/" || fail "missing rtl/$source"
done
patch -s -d "$work/mutant" -p0 < "$cases/$name.patch" || fail "patch $name does not apply"

# Both versions, flat, with probes as ports and clock enables for gates
for version in original mutant; do
  if [ "$version" = original ]; then
    folder=$root/rtl
    probes=("${original_probes[@]}")
  else
    folder=$work/mutant/rtl
    probes=("${mutant_probes[@]}")
  fi
  files=()
  for source in "${sources[@]}"; do
    files+=("$folder/$source")
  done
  # A probe is a signal of the discriminator, or PATH=NAME for any other
  expose=""
  for probe in "${probes[@]}"; do
    case $probe in
      *=*) expose+="rename ${probe%%=*} probe_${probe#*=}; " ;;
      *) expose+="rename u_tone_disc.$probe probe_$probe; " ;;
    esac
  done
  if [ -n "$expose" ]; then
    expose="cd $top; $expose cd ..; expose w:probe_*; "
  fi
  yosys -q -l "$work/$version.log" -p "read_slang --ignore-assertions ${files[*]} ${extra[*]} $cases/clock_gate_cell.sv --top $top; \
    hierarchy -top $top; proc; flatten; memory -nomap; memory_map; opt_clean; $expose write_json $work/$version.json" \
    > /dev/null 2>&1 || fail "elaboration of the $version failed, see $work/$version.log"
  if [ "${gated:-yes}" = yes ]; then
    python3 "$root/scripts/clock_enables.py" "$work/$version.json" "$work/${version}_enables.json" \
      || fail "clock gates of the $version not replaced"
  else
    cp "$work/$version.json" "$work/${version}_enables.json"
  fi
done

# AIGER model of a wrapper around the versions that it instantiates.
# Unknown constants (unused enum codes, table reads out of range) become 0
# in both versions alike.
model() {
  local wrapper=$1
  local load=""
  local copy=""
  local version
  for version in original mutant; do
    if grep -q "^  $version u_$version" "$cases/$wrapper.sv"; then
      load+="read_json $work/${version}_enables.json; rename $top $version; design -stash $version; "
      copy+="design -copy-from $version -as $version $version; "
    fi
  done
  yosys -q -l "$work/$wrapper.log" -p "$load $copy read_verilog -sv -formal $cases/$wrapper.sv; \
    hierarchy -top $wrapper; proc; flatten; setundef -init -zero; setundef -zero; chformal -lower; async2sync; \
    opt -fast; techmap; opt -fast; dffunmap; aigmap; setundef -zero; opt_clean; check -assert; stat; \
    write_aiger -zinit $work/$wrapper.aig" > /dev/null 2>&1 || fail "model of $wrapper not written, see $work/$wrapper.log"
}

# Lemma on the original alone
if [ -n "$lemma" ]; then
  model "$lemma"
  timeout "$budget" yosys-abc -c "read_aiger $work/$lemma.aig; print_stats; strash; pdr -v -T 600" \
    > "$work/$lemma.abc.log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "the prover stopped with status $status on $lemma"
  if grep -q "was asserted in frame" "$work/$lemma.abc.log"; then
    echo "prove_mutant: $lemma fails on the original RTL" >&2
    verdict=fail
    exit 1
  fi
  grep -q "^Property proved" "$work/$lemma.abc.log" || fail "$lemma UNDECIDED, see $work/$lemma.abc.log"
  echo "prove_mutant: $lemma proved"
fi

# Sequential equivalence, with the lemma as a constraint where there is one
model "$proof"
log=$work/$proof.abc.log
if [ "${engine:-dprove}" = dprove ]; then
  timeout "$budget" yosys-abc -c "read_aiger $work/$proof.aig; print_stats; scorr -c -v; print_stats; fold; \
    dprove -v -F 16 -T 600" > "$log" 2>&1
  status=$?
else
  # The proof module asserts enough of the state to make its claim
  # inductive: a bounded check covers the first 24 cycles and induction
  # over four cycles the rest. Where the correspondence leaves no register,
  # a combinational check of the miter stands in for both.
  timeout "$budget" yosys-abc -c "read_aiger $work/$proof.aig; print_stats; scorr -c -v; print_stats; fold; \
    write_aiger $work/$proof.reduced.aig" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep "i/o =" "$log" | tail -1 | grep -q "lat = *0 "; then
    echo "prove_mutant: combinational check" >> "$log"
    timeout "$budget" yosys-abc -c "read_aiger $work/$proof.reduced.aig; iprove" >> "$log" 2>&1
    status=$?
  elif [ $status -eq 0 ]; then
    timeout "$budget" yosys-abc -c "read_aiger $work/$proof.reduced.aig; bmc2 -F 24; ind -v -F 4 -u" >> "$log" 2>&1
    status=$?
  fi
fi
[ $status -eq 0 ] || fail "the prover stopped with status $status on $proof"

# A counterexample first, since a bounded check may find one before the
# induction runs. Where the correspondence leaves no register, the engine
# ends in a combinational check, which reports an unsatisfiable miter.
if grep -q -e "was asserted in frame" -e "^Networks are NOT EQUIVALENT" "$log"; then
  grep "was asserted in frame" "$log"
  echo "prove_mutant: $name NOT EQUIVALENT"
  verdict=fail
  exit 1
elif grep -A2 -e "^The network has no latches. Running CEC." -e "^prove_mutant: combinational check" "$log" |
    grep -q "^SATISFIABLE"; then
  echo "prove_mutant: $name NOT EQUIVALENT"
  verdict=fail
  exit 1
elif grep -A2 -e "^The network has no latches. Running CEC." -e "^prove_mutant: combinational check" "$log" |
    grep -q "^UNSATISFIABLE"; then
  echo "prove_mutant: $name EQUIVALENT"
  verdict=pass
  exit 0
elif [ "${engine:-dprove}" = induction ] && ! grep -q "^Reached limit on the number of timeframes (24)" "$log"; then
  fail "the bounded check of $proof stopped short, see $log"
elif grep -q "^Networks are equivalent" "$log"; then
  echo "prove_mutant: $name EQUIVALENT"
  verdict=pass
  exit 0
fi
fail "$name UNDECIDED, see $log"
