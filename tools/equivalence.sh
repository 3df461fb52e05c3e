#!/usr/bin/env bash
# Proves a placed netlist equal to the RTL with eqcheck; only exit 0 passes.
# Usage: tools/equivalence.sh DESIGN_JSON NETLIST STAGES_DIR WORK_DIR "BLACK_BOXES"
set -euo pipefail

design=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
black_boxes=$5

# eqcheck refuses paths through symbolic links and inputs in its own folder.
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/in"

read -r top files clocks < <(python3 - "$design" <<'EOF'
import json, os, sys
d = json.load(open(sys.argv[1]))
files = [os.path.abspath(f) for f in d["files"]]
print(d["top"], ",".join(files), ",".join(c["port"] for c in d["clocks"]))
EOF
)

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for macro in $(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("macros", [])))' "$design"); do
  if [[ " $black_boxes " != *" $macro "* ]]; then
    libraries+=("$lib_dir/$macro.lib")
  fi
done

# Reference without the scan outputs, which the netlist copy lacks too
reference_args=(--top "$top" -o "$work/in/reference.v" --remove-port scan_out --findings "$work/in/reference.found")
for library in "${libraries[@]}"; do
  reference_args+=(--lib "$library")
done
for box in $black_boxes; do
  reference_args+=(--blackbox "$box")
done
IFS=, read -r -a sources <<< "$files"
gatesyn ref "${reference_args[@]}" "${sources[@]}" > "$work/reference.log" 2>&1

cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
quoted_clocks=$(sed "s/[^,]*/'&'/g; s/,/, /g" <<< "$clocks")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted_libraries%, }]
golden_x: free
coarse_cells: true
clock: [$quoted_clocks]
control_rule: off
# Registers are matched by the prover, not paired by name. The kit's flops
# store the complement of D, and pairing by name cannot be combined with
# that polarity here, so a by-name job ends with no answer on the same
# netlist that this job proves equal.
mode: settled
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: report.json
EOF

cd "$work"
status=0
timeout 900 eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" eqcheck.log || true
exit $status
