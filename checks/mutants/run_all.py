#!/usr/bin/env python3
"""run_all.py LIST OUT_DIR JOBS [NAME...]"""
import concurrent.futures
import pathlib
import subprocess
import sys

listing, out, jobs = sys.argv[1], pathlib.Path(sys.argv[2]), int(sys.argv[3])
chosen = set(sys.argv[4:])
here = pathlib.Path(__file__).resolve().parent
rows = [line.split() for line in open(listing) if line.strip() and not line.startswith("#")]

# a chosen proof brings the lemma that it rests on
if chosen:
    chosen |= {row[5] for row in rows if row[0] in chosen}
    rows = [row for row in rows if row[0] in chosen]


def prove(row):
    name, patch, miter, engine, seconds, needs, *files = row
    if miter == "-":
        return name, f"{name}: UNDECIDED (no proof is set up for it)"
    patch = "-" if patch == "-" else f"tests/cases/mutants/{patch}.patch"
    done = subprocess.run([sys.executable, str(here / "prove.py"), name, "--patch", patch,
                           "--miter", f"checks/mutants/{miter}.sv", "--out", str(out / name),
                           "--engine", engine, "--seconds", seconds, *files],
                          capture_output=True, text=True)
    lines = done.stdout.strip().splitlines()
    if done.returncode != 0 or not lines:
        return name, f"{name}: UNDECIDED (the proof script stopped, {done.stderr.strip().splitlines()[-1:]})"
    return name, lines[-1]


# longest first, so that the pool ends together
rows.sort(key=lambda row: -int(row[4]))
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    results = dict(pool.map(prove, rows))

status = 0
for row in sorted(rows):
    name, needs = row[0], row[5]
    line = results[name]
    word = line.split(": ", 1)[1].split()[0]
    if needs != "-" and word == "PROVED" and not results[needs].startswith(f"{needs}: PROVED"):
        line = f"{name}: UNDECIDED (its proof rests on {needs}, which is not proved)"
        word = "UNDECIDED"
    if needs != "-" and word == "PROVED":
        line += f", with {needs}"
    print(line)
    if word != "PROVED":
        status = 1
sys.exit(status)
