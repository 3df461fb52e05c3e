#!/usr/bin/env bash
# Proves a surviving mutant equal to the original RTL at every port of its
# module: the mutant is the RTL with NAME.patch applied, synthesized with
# gatesyn, and eqcheck compares it with the original under NAME.yaml.
# Only exit 0 passes.
# Usage: tools/mutant_proofs/prove.sh NAME WORK_DIR
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/mutants
name=$1

# eqcheck refuses paths through symbolic links and inputs in its own folder
work=$(realpath -m "$2")

case $name in
  cordic_angle_down | cordic_last_angle_down)
    top=brc_cordic
    sources=(brc_tables_pkg.sv brc_clock_gate.sv brc_cordic.sv)
    wrapper=() ;;
  tone_disc_sum_tag)
    top=window_path
    sources=(brc_tables_pkg.sv brc_clock_gate.sv brc_trig_table.sv brc_cordic.sv brc_lane_align.sv brc_tone_disc.sv)
    wrapper=("$cases/window_path.sv") ;;
  synth_filter_low_compare_2)
    top=brc_synth_filter
    sources=(brc_synth_coef_pkg.sv brc_synth_filter.sv)
    wrapper=() ;;
  derotator_delay_valid_37)
    top=brc_derotator
    sources=(brc_tables_pkg.sv brc_clock_gate.sv brc_trig_table.sv brc_derotator.sv)
    wrapper=() ;;
  *)
    echo "prove.sh: unknown mutant $name" >&2
    exit 4 ;;
esac

rm -rf "$work"
mkdir -p "$work/in" "$work/mutant/rtl"

original=()
for source in "${sources[@]}"; do
  original+=("$root/rtl/$source")
  cp "$root/rtl/$source" "$work/mutant/rtl/"
done
patch -s -d "$work/mutant" -p0 < "$cases/$name.patch"
mutant=()
for source in "${sources[@]}"; do
  mutant+=("$work/mutant/rtl/$source")
done

libraries=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=(--lib "$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done

# Original RTL as the reference, the mutant synthesized as the candidate
gatesyn ref --top "$top" "${libraries[@]}" -o "$work/in/reference.v" --findings "$work/in/reference.found" \
  "${original[@]}" "${wrapper[@]}" > "$work/reference.log" 2>&1
gatesyn --top "$top" "${libraries[@]}" --same-polarity --stages "$work/in/stages" --threads 4 \
  -o "$work/in/netlist.v" "${mutant[@]}" "${wrapper[@]}" > "$work/synth.log" 2>&1

sed "s|\$FLOW_HOME|$FLOW_HOME|g" "$here/$name.yaml" > "$work/job.yaml"
cd "$work"
status=0
timeout 1800 eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict" eqcheck.log || echo "prove.sh: no verdict in $work/eqcheck.log"
exit $status
