#!/usr/bin/env bash
# tools/equivalence.sh SYNTH_NETLIST PLACED_NETLIST WORK_DIR RTL_FILES...
set -euo pipefail
synth=$1
placed=$2
work=$3
shift 3
platform=${PLATFORM_DIR:?}
stages=${SYNTH_STAGES:-build/synth/stages}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

libs=()
for vt in R L SL; do
  libs+=("$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)
  for group in AO INVBUF OA SIMPLE; do
    libs+=($(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | sort))
  done
done
libs+=("$platform/lib/NLDM/fakeregfile_64x64.lib" "$platform/lib/NLDM/fakeram7_64x256.lib")
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# scan outputs are rewired by the stitch, so no side keeps them
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top frc "${lib_args[@]}" --remove-port scan_out --findings "$work/ref.findings" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
for netlist in synth placed; do
  python3 - "${!netlist}" "$work/in/$netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY
done
cp -r "$stages" "$work/in/stages"
threads=${TOOL_THREADS:-8}

# By default the netlist must agree whatever an x of the RTL holds. EQUIV_RTL_X=any lets such an x
# take any value that serves, which proves less.
case ${EQUIV_RTL_X:-exact} in
  exact) golden_x=free ;;
  any) golden_x=dont_care ;;
  *) echo "EQUIV_RTL_X must be exact or any" >&2; exit 4 ;;
esac
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'frc'
verilog_design2_top: 'frc'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
reset: {rst_n: 0, presetn: 0}
reset_cycles: 6
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: rtl.json
log_file: rtl.eqcheck.log
JOB

cat > "$work/layout.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/placed.v']
verilog_design1_top: 'frc'
verilog_design2_top: 'frc'
liberty_files: [$lib_list]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 600
report_json: layout.json
log_file: layout.eqcheck.log
JOB

# one proof of the placed netlist against the RTL ran out of time, so two proofs chain:
# the RTL against the synthesized netlist, then that against the placed one register by register
cd "$work"
for job in rtl layout; do
  status=0
  eqcheck --config $job.yaml > $job.log 2>&1 || status=$?
  grep "Verdict" $job.log | cut -c1-300 || tail -3 $job.log
  [ $status -eq 0 ] || exit $status
done
