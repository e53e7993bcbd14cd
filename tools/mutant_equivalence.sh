#!/usr/bin/env bash
# tools/mutant_equivalence.sh PATCH WORK_DIR
# The packer with one mutation against the original, by eqcheck in mode reset. The golden is gatesyn's
# reference of the original and the candidate gatesyn's netlist of the mutant, each inside packer_view.
set -euo pipefail
patch=$(realpath "$1")
work=$2
platform=${PLATFORM_DIR:?}
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/gold" "$work/in/mutant"
work=$(realpath "$work")
for side in gold mutant; do
  cp rtl/frc_clock_gate.sv rtl/frc_packer.sv checks/mutants/packer_view.sv "$work/in/$side"
done
patch -s -p2 -d "$work/in/mutant" -i "$patch"

libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done

gatesyn ref --top packer_view "${lib_args[@]}" --findings "$work/ref.findings" -o "$work/in/ref.v" \
  "$work"/in/gold/*.sv > "$work/ref.log" 2>&1
gatesyn --top packer_view "${lib_args[@]}" --threads "${TOOL_THREADS:-4}" --same-polarity -o "$work/in/mutant.v" \
  "$work"/in/mutant/*.sv > "$work/synth.log" 2>&1

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: 'packer_view'
verilog_design2_top: 'packer_view'
liberty_files: [$lib_list]
coarse_cells: true
mode: reset
registers: free
golden_x: free
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
report_json: report.json
log_file: eqcheck.log
threads: ${TOOL_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-300}
JOB
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out
exit $status
