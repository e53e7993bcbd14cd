#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--patch", required=True)
parser.add_argument("--miter", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--engine", choices=["scorr", "edges", "pdr"], required=True)
parser.add_argument("--seconds", type=int, required=True)
parser.add_argument("--arrays-as-flops", action="store_true")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
out = pathlib.Path(args.out).resolve()
top = pathlib.Path(args.miter).stem
start = time.time()

shutil.rmtree(out, ignore_errors=True)
(out / "gold").mkdir(parents=True)
(out / "mutant").mkdir()


def verdict(word, detail):
    line = f"{args.name}: {word} ({detail}, {time.time() - start:.0f} s)"
    (out / "verdict.txt").write_text(line + "\n")
    print(line)
    sys.exit(0)


# each tool runs in a process group of its own, so that a time-out also ends the solvers it started
def run(command, log, seconds):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out,
                               start_new_session=True)
    try:
        text, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        (out / log).write_text(f"{text}\ntime-out after {seconds} s\n")
        return None
    (out / log).write_text(text)
    return process


# original and mutated copies, the mutated one with its modules renamed m_*
for file in args.files:
    shutil.copy(root / file, out / "gold")
    shutil.copy(root / file, out / "mutant")
if args.patch != "-":
    applied = run(["patch", "-p2", "-d", "mutant", "-i", str(root / args.patch)], "patch.log", 60)
    if applied is None or applied.returncode != 0:
        verdict("UNDECIDED", "the patch does not apply")
for file in (out / "mutant").iterdir():
    file.write_text(re.sub(r"\b(frc_\w+|fakeregfile_\w+|fakeram7_\w+)", r"m_\1", file.read_text()))

# The design's own assertions are cut from both copies, so that only the miter's are proved. Its
# concurrent ones go here, because the reader takes none, and its immediate ones by chformal below.
for file in [*(out / "gold").iterdir(), *(out / "mutant").iterdir()]:
    file.write_text(re.sub(r"(\w+\s*:\s*)?assert\s+property\s*\([^;]*\);", "", file.read_text()))

# the SRAM models' read counts and collision stop serve the testbench alone
for file in [*(out / "gold").glob("*fake*"), *(out / "mutant").glob("*fake*")]:
    text = re.sub(r"package .*?endpackage\n", "", file.read_text(), flags=re.S)
    text = re.sub(r"\n  logic armed.*?(?=endmodule)", "\n", text, flags=re.S)
    file.write_text(text)

gold = " ".join(f"gold/{pathlib.Path(f).name}" for f in args.files)
mutant = " ".join(f"mutant/{pathlib.Path(f).name}" for f in args.files)
(out / "read.ys").write_text(f"""read_verilog -lib {here / 'cells.v'}
read_slang --top {top} -j 1 --single-unit --ignore-timing{' --no-implicit-memories' if args.arrays_as_flops else ''} {gold} {mutant} {root / args.miter}
chformal -remove a:src=*/frc_*
proc
memory
flatten
opt_clean
write_json read.json
""")
read = run(["yosys", "-q", "-l", "read.log", "read.ys"], "read.out", 600)
if read is None or read.returncode != 0:
    verdict("UNDECIDED", "the miter could not be read, see read.log")
gates = run([sys.executable, str(here / "gate_enables.py"), "read.json", "model.json"], "gates.log", 600)
if gates is None or gates.returncode != 0:
    verdict("UNDECIDED", (out / "gates.log").read_text().strip())
if '"type": "$check"' not in (out / "model.json").read_text():
    verdict("UNDECIDED", "the miter has no assertion")


# ABC's counterexample, from the reduced model, is replayed on the miter as read, which names the
# first assertion that fails and its cycle
def replay():
    lines = [line for line in (out / "cex.aiw").read_text().splitlines() if line and not line.startswith("#")]
    latches = int((out / "miter.aig").open("rb").readline().split()[3])
    steps = [line for line in lines[1:] if line != "."]
    (out / "full.aiw").write_text("1\nb0\n" + "0" * latches + "\n" + "\n".join(steps) + "\n.\n")
    witness = run(["yosys-witness", "aiw2yw", "full.aiw", "miter.ywa", "cex.yw"], "witness.log", 600)
    if witness is None or witness.returncode != 0:
        verdict("UNDECIDED", "the counterexample could not be read back, see witness.log")
    run(["yosys", "-p", f"read_json model.json; prep -top {top}; chformal -lower; setundef -zero -init; "
         f"sim -r cex.yw -scope {top} -vcd cex.vcd"], "replay.log", 1200)
    replayed = (out / "replay.log").read_text()
    failed = re.search(r"Failed assertion (\w+) at", replayed)
    if not failed:
        verdict("UNDECIDED", "the counterexample does not fail the miter when replayed, see replay.log")
    cycles = re.findall(r"Simulating cycle (\d+)\.", replayed[:failed.start()])
    same_cycle = replayed[failed.start():].split("Simulating cycle")[0]
    port = " ".join(name.removeprefix("ap_") for name in re.findall(r"Failed assertion (\w+) at", same_cycle))
    verdict("REFUTED", f"{port} differ in cycle {cycles[-1] if cycles else 0}, waves in {out}/cex.vcd")


if args.engine == "pdr":
    # every flop starts at any value, each copy on its own
    (out / "proof.sby").write_text(f"""[options]
mode prove
timeout {args.seconds}

[engines]
abc pdr

[script]
read_json model.json
prep -top {top}

[files]
model.json
""")
    proof = run(["sby", "-f", "proof.sby"], "proof.log", args.seconds + 120)
    status = (out / "proof" / "status")
    status = status.read_text().split()[0] if status.exists() else "ERROR"
    if status == "PASS":
        verdict("PROVED", "pdr from any start")
    failed = re.search(r"failed assertion \S+?\.(\w+) at .* step (\d+)", (out / "proof.log").read_text())
    if status == "FAIL" and failed:
        port = failed.group(1).removeprefix("ap_")
        verdict("REFUTED", f"{port} differ in cycle {failed.group(2)}, waves in {out}/proof/engine_0/trace.vcd")
    verdict("UNDECIDED", f"pdr ended {status}")

# Both copies start from zeros. Signal correspondence then merges every pair of flops that stays
# equal, which leaves pdr only the flops that the mutation reaches. Under edges each step of the model
# is an edge of either polarity of a free clk, for flops on the falling edge.
(out / "aiger.ys").write_text(f"""read_json model.json
prep -top {top}
async2sync
{"clk2fflogic" if args.engine == "edges" else "formalff -clk2ff"}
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
proof = run(["yosys-abc", "-c", f"read_aiger miter.aig; fold; orpos; strash; &get -n; &scorr; &put; pdr -T {args.seconds}; write_cex -a cex.aiw"],
            "abc.log", args.seconds + 600)
text = (out / "abc.log").read_text()
if proof is not None and proof.returncode == 0 and re.search(r"^Property proved\.", text, re.M):
    verdict("PROVED", "scorr and pdr from zeros")
if proof is not None and re.search(r"was asserted in frame", text) and (out / "cex.aiw").exists():
    replay()
verdict("UNDECIDED", "pdr ended without a result, see abc.log")
