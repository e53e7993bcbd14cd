#!/usr/bin/env python3
# Proves the decoder equal at its ports to the one of a release, for every input sequence, and prints
# PROVED, REFUTED or UNDECIDED. Only PROVED exits 0.
import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--release", default="c8f42b1")
parser.add_argument("--patch", help="applied to the candidate's copy, for the failing case")
parser.add_argument("--seconds", type=int, default=1200)
args = parser.parse_args()

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
out = pathlib.Path(args.out).resolve()
start = time.time()
units = ["rtl/frc_decoder_pkg.sv", "rtl/frc_clock_gate.sv", "rtl/frc_decoder.sv"]

shutil.rmtree(out, ignore_errors=True)
(out / "released").mkdir(parents=True)
(out / "candidate").mkdir()


def verdict(word, detail):
    line = f"decoder against {args.release}: {word} ({detail}, {time.time() - start:.0f} s)"
    (out / "verdict.txt").write_text(line + "\n")
    print(line)
    sys.exit(0 if word == "PROVED" else 1)


# each tool runs in a process group of its own, so that a time-out also ends the solvers it started
def run(command, log, seconds):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out,
                               start_new_session=True, env={**os.environ, "TMPDIR": "/tmp"})
    try:
        text, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        (out / log).write_text(f"{text}\ntime-out after {seconds} s\n")
        return None
    (out / log).write_text(text)
    return process


# the release's modules, renamed *_r10, from the repository's history
for unit in units:
    shown = subprocess.run(["git", "show", f"{args.release}:{unit}"], cwd=root, capture_output=True, text=True)
    if shown.returncode != 0:
        verdict("UNDECIDED", f"{unit} is not in {args.release}")
    name = pathlib.Path(unit).name
    (out / "released" / name).write_text(re.sub(r"\b(frc_\w+)", r"\1_r10", shown.stdout))
    shutil.copy(root / unit, out / "candidate" / name)
if args.patch:
    applied = run(["patch", "-p2", "-d", "candidate", "-i", str(root / args.patch)], "patch.log", 60)
    if applied is None or applied.returncode != 0:
        verdict("UNDECIDED", "the patch does not apply")

# the miter, with each gate cell taken as the enable of the flops behind it
files = " ".join(f"{side}/{pathlib.Path(unit).name}" for side in ("released", "candidate") for unit in units)
(out / "read.ys").write_text(f"""read_verilog -lib {root / 'checks/mutants/cells.v'}
read_slang --top decoder_miter -j 1 --single-unit --ignore-timing {files} {here / 'decoder_miter.sv'}
proc
memory
flatten
opt_clean
write_json read.json
""")
read = run(["yosys", "-q", "-l", "read.log", "read.ys"], "read.out", 600)
if read is None or read.returncode != 0:
    verdict("UNDECIDED", "the miter could not be read, see read.log")
gates = run([sys.executable, str(root / "checks/mutants/gate_enables.py"), "read.json", "model.json"], "gates.log", 600)
if gates is None or gates.returncode != 0:
    verdict("UNDECIDED", (out / "gates.log").read_text().strip())

# every flop starts at zero, and each assertion is an output of its own
(out / "aiger.ys").write_text("""read_json model.json
prep -top decoder_miter
async2sync
formalff -clk2ff
setundef -zero -init
memory_map -formal
setundef -undriven -anyseq
opt -full
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -map miter.aim -ywmap miter.ywa miter.aig
""")
aiger = run(["yosys", "-q", "-l", "aiger.log", "aiger.ys"], "aiger.out", 1200)
if aiger is None or aiger.returncode != 0:
    verdict("UNDECIDED", "the model was not written, see aiger.log")
names = [re.sub(r"^\\", "", "".join(check)) for check in json.loads((out / "miter.ywa").read_text())["asserts"]]


def open_outputs(aig):
    header, rest = (out / aig).read_bytes().split(b"\n", 1)
    latches, outputs = (int(field) for field in header.split()[3:5])
    literals = rest.split(b"\n")[latches:latches + outputs]
    return [index for index, literal in enumerate(literals) if int(literal) != 0]


# Signal correspondence merges what stays equal from zeros, by induction over the lemmas and every
# other signal that agrees, and leaves constant every output that it proves.
merged = run(["yosys-abc", "-c", "read_aiger miter.aig; strash; scorr; write_aiger -s reduced.aig"],
             "scorr.log", args.seconds)
if merged is None or merged.returncode != 0 or not (out / "reduced.aig").exists():
    verdict("UNDECIDED", "signal correspondence ended without a model, see scorr.log")
left = open_outputs("reduced.aig")
if not left:
    verdict("PROVED", f"all {len(names)} comparisons and lemmas by signal correspondence from zeros")

# pdr on each output that is left, on the reduced model
solved = run(["yosys-abc", "-c", f"read_aiger reduced.aig; strash; pdr -a -T {args.seconds}"], "pdr.log",
             args.seconds + 300)
text = (out / "pdr.log").read_text()
failed = {int(index): int(frame) for index, frame in re.findall(r"Output (\d+) was asserted in frame +(\d+)", text)}
ports = sorted((frame, names[index]) for index, frame in failed.items() if names[index].startswith("ports_"))
if ports:
    frame, port = ports[0]
    verdict("REFUTED", f"{port} differs in cycle {frame}; {len(failed)} of {len(names)} assertions fail, see pdr.log")
if failed:
    lemmas = ", ".join(sorted({re.sub(r"\[\d+\]", "[]", names[index]) for index in failed}))
    verdict("UNDECIDED", f"lemmas fail ({lemmas}) while no port is shown to differ, see pdr.log")
summary = re.search(r"Properties: +All = (\d+)\. +Proved = (\d+)\.", text)
if solved is not None and summary and summary.group(1) == summary.group(2):
    verdict("PROVED", f"{len(names) - len(left)} of {len(names)} assertions by signal correspondence from zeros, "
            f"{len(left)} by pdr")
verdict("UNDECIDED", f"pdr ended without a result on {len(left)} assertions, see pdr.log")
