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
parser.add_argument("--lanes", type=int, required=True, choices=[3, 5, 9])
parser.add_argument("--out", required=True)
parser.add_argument("--patch")
parser.add_argument("--seconds", type=int, default=1800)
args = parser.parse_args()

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
out = pathlib.Path(args.out).resolve()
name = f"LANES={args.lanes}"
passes = (9 + args.lanes - 1) // args.lanes
latency = 6 + passes
gap_bits = 1 if passes <= 2 else (passes - 1).bit_length()
start = time.time()

shutil.rmtree(out, ignore_errors=True)
(out / "rtl").mkdir(parents=True)


def verdict(word, detail):
    line = f"{name}: {word} ({detail}, {time.time() - start:.0f} s)"
    (out / "verdict.txt").write_text(line + "\n")
    print(line, flush=True)
    sys.exit(0)


def note(line):
    print(f"{name}: {line}", flush=True)
    with open(out / "parts.txt", "a") as parts:
        parts.write(line + "\n")


# each tool runs in a process group of its own, so that a time-out also ends the solvers it started
def run(command, log, seconds, cwd):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                               start_new_session=True, env={**os.environ, "TMPDIR": "/tmp"})
    try:
        text, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        (cwd / log).write_text(f"{text}\ntime-out after {seconds} s\n")
        return None
    (cwd / log).write_text(text)
    return process


# the new encoder, with the bad input's patch where one is given
rtl = ["rtl/frc_clock_gate.sv", "rtl/frc_cost_lane.sv", "rtl/frc_cap_error.sv", "rtl/frc_encoder.sv"]
for file in rtl:
    shutil.copy(root / file, out / "rtl")
if args.patch:
    applied = run(["patch", "-p1", "-d", str(out), "-i", str(root / args.patch)], "patch.log", 60, out)
    if applied is None or applied.returncode != 0:
        verdict("UNDECIDED", "the patch does not apply")
sources = " ".join([*(str(out / file) for file in rtl), str(here / "frc_encoder_r10.sv"),
                    str(here / "encoder_equiv_miter.sv")])


# one part of the miter, read with the design's own assertions cut and the clock gates as enables
def model(part):
    folder = out / part
    folder.mkdir()
    (folder / "read.ys").write_text(f"""read_verilog -lib {root / 'checks/mutants/cells.v'}
read_slang --top encoder_equiv_miter -G LANES={args.lanes} -G PART="{part}" -j 1 --single-unit --ignore-timing {sources}
chformal -remove a:src=*/frc_*
proc
memory
flatten
opt_clean
write_json read.json
""")
    read = run(["yosys", "-q", "-l", "read.log", "read.ys"], "read.out", 600, folder)
    if read is None or read.returncode != 0:
        verdict("UNDECIDED", f"the {part} miter could not be read, see {folder}/read.log")
    gates = run([sys.executable, str(root / "checks/mutants/gate_enables.py"), "read.json", "model.json"],
                "gates.log", 600, folder)
    if gates is None or gates.returncode != 0:
        verdict("UNDECIDED", (folder / "gates.log").read_text().strip())
    return folder


def sby(folder, mode, engine, depth):
    (folder / "proof.sby").write_text(f"""[options]
mode {mode}
depth {depth}
timeout {args.seconds}

[engines]
{engine}

[script]
read_json model.json
prep -top encoder_equiv_miter

[files]
model.json
""")
    run(["sby", "-f", "proof.sby"], "proof.log", args.seconds + 120, folder)
    status = folder / "proof" / "status"
    status = status.read_text().split()[0] if status.exists() else "ERROR"
    failed = re.search(r"Assert failed in \S+: (\S+)", (folder / "proof.log").read_text())
    step = re.search(r"failed assertion .* step (\d+)", (folder / "proof.log").read_text())
    port = failed.group(1).split(".")[-1].removeprefix("ap_") if failed else "an assertion"
    cycle = step.group(1) if step else "?"
    return status, f"{port} fails in cycle {cycle}, waves in {folder}/proof/engine_0/trace.vcd"


# From reset, by pdr from any start: in_ready, take and enc_valid agree in every cycle, and a block
# that reaches enc_valid was taken LATENCY cycles before with gap at zero and no reset since.
control = model("control")
status, failure = sby(control, "prove", "abc pdr", 20)
if status == "FAIL":
    verdict("REFUTED", failure)
if status != "PASS":
    verdict("UNDECIDED", f"the control proof ended {status}, see {control}/proof.log")
note(f"control ports and the window start proved by pdr, {time.time() - start:.0f} s")

# The window and its first case from reset are unrolled into one combinational miter each and proved
# by SAT sweeping. Every flop but gap and the step count keeps an input of its own for its value in
# cycle 0 (-zinit), and gap starts at zero, as the window's assumption says.
def unrolled(part, frames):
    folder = model(part)
    init = f"setattr -set init {gap_bits}'b{'0' * gap_bits} w:u_old.gap w:u_new.gap" if part == "window" else ""
    (folder / "aiger.ys").write_text(f"""read_json model.json
prep -top encoder_equiv_miter
{init}
async2sync
formalff -clk2ff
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
    aiger = run(["yosys", "-q", "-l", "aiger.log", "aiger.ys"], "aiger.out", 1200, folder)
    if aiger is None or aiger.returncode != 0:
        verdict("UNDECIDED", f"the {part} model was not written, see {folder}/aiger.log")
    marked = time.time()
    proof = run(["yosys-abc", "-c", f"read_aiger miter.aig; fold; strash; orpos; strash; frames -F {frames} -i; orpos; "
                 "strash; print_stats; dc2; print_stats; iprove; write_cex -n cex.txt"], "abc.log", args.seconds, folder)
    text = (folder / "abc.log").read_text()
    if proof is not None and re.search(r"^UNSATISFIABLE", text, re.M):
        return folder, "UNSAT", time.time() - marked
    if proof is not None and re.search(r"^SATISFIABLE", text, re.M):
        return folder, "SAT", time.time() - marked
    return folder, "NONE", time.time() - marked


# A counterexample of the unrolled miter, one input vector for each frame, is replayed on the miter as
# read, which names the first assertion that fails and its cycle.
def replay(folder):
    inputs, latches = (int(field) for field in (folder / "miter.aig").open("rb").readline().split()[2:4])
    frames = {}
    for line in (folder / "cex.txt").read_text().splitlines():
        value = re.match(r"pi(\d+)_(\d+)@0=([01])", line)
        if value:
            frames.setdefault(int(value.group(2)), {})[int(value.group(1))] = value.group(3)
    rows = ["".join(frames.get(frame, {}).get(bit, "0") for bit in range(inputs)) for frame in range(max(frames) + 1)]
    (folder / "full.aiw").write_text("1\nb0\n" + "0" * latches + "\n" + "\n".join(rows) + "\n.\n")
    witness = run(["yosys-witness", "aiw2yw", "full.aiw", "miter.ywa", "cex.yw"], "witness.log", 600, folder)
    if witness is None or witness.returncode != 0:
        verdict("UNDECIDED", f"the counterexample could not be read back, see {folder}/witness.log")
    run(["yosys", "-p", "read_json model.json; prep -top encoder_equiv_miter; chformal -lower; "
         "sim -r cex.yw -scope encoder_equiv_miter -vcd cex.vcd"], "replay.log", 1200, folder)
    replayed = (folder / "replay.log").read_text()
    failed = re.search(r"Failed assertion (\S+) at", replayed)
    if not failed:
        verdict("UNDECIDED", f"the counterexample does not fail the miter when replayed, see {folder}/replay.log")
    cycles = re.findall(r"Simulating cycle (\d+)\.", replayed[:failed.start()])
    same_cycle = replayed[failed.start():].split("Simulating cycle")[0]
    ports = " ".join(name.split(".")[-1].removeprefix("ap_")
                     for name in re.findall(r"Failed assertion (\S+) at", same_cycle))
    return f"{ports} differ in cycle {cycles[-1] if cycles else 0}, waves in {folder}/cex.vcd"


window, result, seconds = unrolled("window", latency + 1)
if result == "UNSAT":
    note(f"data ports in cycle {latency} of every window proved by SAT sweeping, {seconds:.0f} s")
    verdict("PROVED", "control by pdr, data by the window")
if result != "SAT":
    verdict("UNDECIDED", f"the window proof ended without a result, see {window}/abc.log")
note("the data ports differ in a window, which may start from a state that no run reaches")

# the same block taken in cycle 1 after a reset, which any run can do
first, result, seconds = unrolled("first", latency + 2)
if result == "SAT":
    verdict("REFUTED", replay(first))
verdict("UNDECIDED", f"no difference from reset in the first block ({result}), see {first}/abc.log")
