#!/usr/bin/env bash
# tools/packer_equivalence.sh GOLDEN_DIR CANDIDATE_DIR WORK_DIR
# The packer in CANDIDATE_DIR against the one in GOLDEN_DIR, each dir holding frc_clock_gate.sv and
# frc_packer.sv, by eqcheck in mode reset with free registers and no bound on the inputs. The golden is
# gatesyn's reference; the candidate is gatesyn's netlist, proved first against its own reference.
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
platform=${PLATFORM_DIR:?}
threads=${TOOL_THREADS:-8}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
lib_list=$(printf "'%s', " $libs | sed 's/, $//')

gatesyn ref --top frc_packer "${lib_args[@]}" --findings "$work/golden.findings" -o "$work/in/golden.v" \
  "$golden/frc_clock_gate.sv" "$golden/frc_packer.sv" > "$work/golden.log" 2>&1
gatesyn ref --top frc_packer "${lib_args[@]}" --findings "$work/own.findings" -o "$work/in/own.v" \
  "$candidate/frc_clock_gate.sv" "$candidate/frc_packer.sv" > "$work/own.log" 2>&1
gatesyn --top frc_packer "${lib_args[@]}" --threads "$threads" --same-polarity -o "$work/in/candidate.v" \
  "$candidate/frc_clock_gate.sv" "$candidate/frc_packer.sv" > "$work/synth.log" 2>&1

# the write data is compared from the reset on, because every gate of the packer opens in reset
for reference in own golden; do
  cat > "$work/$reference.yaml" <<JOB
input_paths:
  - ['in/$reference.v', 'in/$reference.v.boxes']
  - ['in/candidate.v', 'in/$reference.v.boxes']
verilog_design1_top: 'frc_packer'
verilog_design2_top: 'frc_packer'
liberty_files: [$lib_list]
coarse_cells: true
mode: reset
registers: free
golden_x: free
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-600}
report_json: $reference.json
log_file: $reference.eqcheck.log
JOB
done

cd "$work"
for reference in own golden; do
  status=0
  eqcheck --config $reference.yaml > $reference.out 2>&1 || status=$?
  echo "$reference: $(grep -h "Verdict" $reference.out | tail -1 | sed 's/.*Verdict: //' | cut -c1-200)"
  grep -h "Found difference" $reference.out | head -1 || true
  [ $status -eq 0 ] || exit $status
done
