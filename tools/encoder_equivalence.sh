#!/usr/bin/env bash
# tools/encoder_equivalence.sh WORK_DIR [LANES]
# Release 1.1's encoder against release 1.0's, by eqcheck in mode reset. The golden is gatesyn's
# reference of release 1.0 inside encoder_view_r10, the candidate gatesyn's netlist of release 1.1
# inside encoder_view. Both views hold the data ports at zero while enc_valid is low.
set -euo pipefail
work=$1
lanes=${2:-5}
platform=${PLATFORM_DIR:?}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in/old" "$work/in/new"
work=$(realpath "$work")
cp rtl/frc_clock_gate.sv checks/encoder_equiv/frc_encoder_r10.sv checks/encoder_equiv/encoder_view.sv "$work/in/old"
cp rtl/frc_clock_gate.sv rtl/frc_cost_lane.sv rtl/frc_cap_error.sv rtl/frc_encoder.sv checks/encoder_equiv/encoder_view.sv \
  "$work/in/new"
sed -i "s/parameter int LANES = 5/parameter int LANES = $lanes/" "$work"/in/*/encoder_view.sv

libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done

gatesyn ref --top encoder_view_r10 "${lib_args[@]}" --findings "$work/ref.findings" -o "$work/in/ref.v" \
  "$work"/in/old/*.sv > "$work/ref.log" 2>&1
gatesyn --top encoder_view "${lib_args[@]}" --threads "${TOOL_THREADS:-4}" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/new.v" "$work"/in/new/*.sv > "$work/synth.log" 2>&1

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/new.v', 'in/ref.v.boxes']
verilog_design1_top: 'encoder_view_r10'
verilog_design2_top: 'encoder_view'
liberty_files: [$lib_list]
coarse_cells: true
mode: reset
registers: free
golden_x: free
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 1
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: ${TOOL_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
JOB
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out
exit $status
