#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="release 1.1, with rtl/ and sim/")
parser.add_argument("--new", required=True, help="release 1.2, with rtl/ and sim/")
parser.add_argument("--out", required=True)
parser.add_argument("--seconds", type=int, required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--whole", action="store_true", help="also the whole block in one miter")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
old, new, out = (pathlib.Path(path).resolve() for path in (args.old, args.new, args.out))
out.mkdir(parents=True, exist_ok=True)
status = 0


def fail(line):
    global status
    print(line)
    status = 1


def modules(text):
    return dict(re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M))


def ports(body):
    header = body[:body.index(");")]
    return {name: (direction, dims.strip()) for direction, dims, name in
            re.findall(r"\b(input|output)\s+(?:logic\s+)?((?:\[[^\]]*\]\s*)*)(\w+)", header)}


# the release patch, in the paths that the proof script strips
patch = {}
changed = {}
for file in args.files:
    before, after = (old / file).read_text(), (new / file).read_text()
    patch[file] = "".join(difflib.unified_diff(before.splitlines(True), after.splitlines(True), f"a/{file}", f"b/{file}"))
    old_modules, new_modules = modules(before), modules(after)
    if old_modules.keys() != new_modules.keys():
        fail(f"{file}: UNDECIDED (modules added or removed)")
    for name in old_modules:
        if old_modules[name] != new_modules.get(name, old_modules[name]):
            changed[name] = (old_modules[name], new_modules[name])
(out / "release.patch").write_text("".join(patch.values()))
(out / "units.patch").write_text("".join(text for file, text in patch.items() if file != "rtl/frc.sv"))

# A unit whose change is only new port connections is left to the proofs of the units that gained
# those ports, which take them as free inputs.
gained = {name for name, (before, after) in changed.items() if ports(after).keys() - ports(before).keys()}
proved = {}
for name, (before, after) in changed.items():
    lines = list(difflib.unified_diff(before.splitlines(), after.splitlines(), lineterm="", n=0))[2:]
    edits = [line for line in lines if not line.startswith("@@")]
    wiring = all(re.fullmatch(r"\+\s*\.(\w+)\(\w+\),?", line) for line in edits)
    if wiring:
        print(f"{name}: wiring only ({len(edits)} port connections added)")
    else:
        proved[name] = (ports(before), ports(after))
    if wiring:
        added = {re.match(r"\+\s*\.(\w+)", line).group(1) for line in edits}
        if not all(any(port in ports(changed[unit][1]).keys() - ports(changed[unit][0]).keys() for unit in gained)
                   for port in added):
            fail(f"{name}: UNDECIDED (a connection added to a port that no unit gained)")


# one miter for each changed unit, with every output compared in every cycle
def miter(name, before, after):
    stem = f"release_{name.removeprefix('frc_')}"
    if {port for port, (direction, _) in before.items() if direction == "output"} != \
            {port for port, (direction, _) in after.items() if direction == "output"}:
        return None
    if not before.keys() <= after.keys():
        return None
    inputs = [port for port, (direction, _) in after.items() if direction == "input"]
    outputs = [port for port, (direction, _) in after.items() if direction == "output"]
    text = [f"module {stem} ("]
    text += [" ".join(filter(None, ["  input logic", after[port][1], port])) + ("," if port != inputs[-1] else "")
             for port in inputs]
    text += [");", ""]
    text += [" ".join(filter(None, ["  logic", after[port][1], port, "[2];"])) for port in outputs]
    for copy, module, side in ((0, name, before), (1, f"m_{name}", after)):
        links = [f".{port}" for port in inputs if port in side] + [f".{port}({port}[{copy}])" for port in outputs]
        text += ["", f"  {module} u_{'gold' if copy == 0 else 'mutant'} ("]
        text += [f"    {link}{',' if link != links[-1] else ''}" for link in links]
        text += ["  );"]
    text += ["", "  always_comb begin"]
    text += [f"    ap_{port}: assert ({port}[0] == {port}[1]);" for port in outputs]
    text += ["  end", "", "endmodule", ""]
    path = out / "miters" / f"{stem}.sv"
    path.parent.mkdir(exist_ok=True)
    path.write_text("\n".join(text))
    return path


# The proof script renames only frc_* modules in its second copy, so the whole block goes in as
# frc_whole, and the unit miters leave the top out.
whole = out / "whole"
for file in args.files:
    (whole / file).parent.mkdir(parents=True, exist_ok=True)
    (whole / file).write_text(re.sub(r"^module frc\b", "module frc_whole", (old / file).read_text(), flags=re.M))
units = [file for file in args.files if file != "rtl/frc.sv"]

# Signal correspondence does not finish on the whole block in 30 minutes, so there the proof script
# runs a short pdr for its model alone, and the correspondence check gives the verdict.
jobs = []
if args.whole or "frc" in proved:
    jobs.append(("frc", here / "release_miter.sv", [whole / file for file in args.files], "release.patch"))
for name, (before, after) in sorted(proved.items()):
    if name == "frc":
        continue
    path = miter(name, before, after)
    if path is None:
        fail(f"{name}: UNDECIDED (its outputs differ or it lost an input)")
        continue
    jobs.append((name, path, [old / file for file in units], "units.patch"))


def prove(job):
    name, path, files, patch = job
    start = time.time()
    engine = ["--engine", "pdr", "--seconds", "60"] if name == "frc" else ["--engine", "scorr", "--seconds", str(args.seconds)]
    done = subprocess.run([sys.executable, str(root / "checks/mutants/prove.py"), name, "--patch", str(out / patch),
                           "--miter", str(path), "--out", str(out / name), "--arrays-as-flops", *engine, *map(str, files)],
                          capture_output=True, text=True)
    lines = done.stdout.strip().splitlines()
    if done.returncode != 0 or not lines:
        return [f"{name}: UNDECIDED (the proof script stopped, {done.stderr.strip().splitlines()[-1:]})"]
    line = lines[-1]
    if ": UNDECIDED (pdr ended without a result" in line:
        line = merged(name, line, start)
    if not (out / name / "model.json").exists():
        return [line]
    done = subprocess.run([sys.executable, str(here / "correspond.py"), name, str(out / name), str(args.seconds)],
                          capture_output=True, text=True)
    lines = done.stdout.strip().splitlines()
    if done.returncode != 0 or not lines:
        return [line, f"{name}: UNDECIDED (the correspondence check stopped, {done.stderr.strip().splitlines()[-1:]})"]
    return [line, lines[-1]]


# When signal correspondence merges every flop pair, no flop is left and pdr ends undecided. The
# reduction is then repeated and written out, and an output stuck at 0 proves the miter.
def merged(name, line, start):
    folder = out / name
    script = "read_aiger miter.aig; fold; orpos; strash; &get -n; &scorr; &put; write_aiger reduced.aig"
    try:
        subprocess.run(["yosys-abc", "-c", script], cwd=folder, capture_output=True, timeout=args.seconds)
    except subprocess.TimeoutExpired:
        return line
    reduced = folder / "reduced.aig"
    if not reduced.exists():
        return line
    header, output = reduced.read_bytes().split(b"\n")[:2]
    if header.split()[3:] == [b"0", b"1", b"0"] and output == b"0":
        line = f"{name}: PROVED (scorr from zeros leaves no flop, {time.time() - start:.0f} s)"
        (folder / "verdict.txt").write_text(line + "\n")
    return line


# State correspondence proves a unit from any common start, a reset included. The run from zeros
# gives the waves when a unit differs at its ports.
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for (name, *_), lines in zip(jobs, pool.map(prove, jobs)):
        for line in lines:
            print(f"  {line}", flush=True)
        if len(lines) > 1 and ": CORRESPONDS (" in lines[1]:
            print(f"{name}: PROVED (" + lines[1].split(" (", 1)[1], flush=True)
            continue
        if ": REFUTED (" in lines[0]:
            print(lines[0], flush=True)
        else:
            print(f"{name}: UNDECIDED (no state correspondence and no difference at the ports)", flush=True)
        status = 1
if not jobs:
    fail("release: UNDECIDED (no unit changed)")
sys.exit(status)
