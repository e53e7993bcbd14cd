import pathlib
import re
import sys

# tolerances in ps
# Slacks at the inputs share every term but the block's own check, so they are held to 2 ps.
# Arrivals and insertion are held to 1% of the flat figure or 2 ps, whichever is larger.
SLACK_PS = 2.0
SHARE = 0.01

LABELS = {
    "setup": "setup at inputs",
    "hold": "hold at inputs",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "insertion_max": "clock insertion, late",
    "insertion_min": "clock insertion, early",
}


def load(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in LABELS:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        kind, name, value = fields
        figures[kind, name] = None if value == "none" else float(value)
    return figures


def session_error(log):
    if not log.exists():
        return f"no log {log}"
    errors = [line for line in log.read_text(errors="replace").splitlines() if re.search(r"\bError\b|ERROR", line)]
    return errors[-1].strip() if errors else f"no figures, see {log}"


def compare(folder, corner):
    problems = []
    rows = []
    figures = {}
    for mode in ("model", "flat"):
        path = folder / corner / f"{mode}.tsv"
        if not path.exists():
            problems.append(f"{corner} {mode}: {session_error(folder / corner / f'{mode}.log')}")
            continue
        try:
            figures[mode] = load(path)
        except ValueError as error:
            problems.append(str(error))
    if problems:
        return rows, problems

    model, flat = figures["model"], figures["flat"]
    for key in sorted(set(model) ^ set(flat)):
        problems.append(f"{corner} {key[0]} {key[1]}: only in the {'model' if key in model else 'flat'} timing")
    for kind in LABELS:
        worst = None
        count = 0
        for key in sorted(k for k in model if k[0] == kind and k in flat):
            ours, theirs = model[key], flat[key]
            if (ours is None) != (theirs is None):
                problems.append(f"{corner} {kind} {key[1]}: model {ours}, flat {theirs}")
                continue
            if ours is None:
                continue
            count += 1
            difference = ours - theirs
            tolerance = SLACK_PS if kind in ("setup", "hold") else max(2.0, SHARE * abs(theirs))
            if abs(difference) > tolerance:
                problems.append(f"{corner} {kind} {key[1]}: model {ours:.2f}, flat {theirs:.2f} ps, off by "
                                f"{difference:+.2f} (tolerance {tolerance:.2f})")
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key[1], ours, theirs, tolerance)
        if count == 0:
            problems.append(f"{corner} {kind}: no figures")
            continue
        rows.append((corner, LABELS[kind], count) + worst)
    return rows, problems


def main():
    folder = pathlib.Path(sys.argv[1])
    corners = sys.argv[2:]
    rows = []
    problems = []
    for corner in corners:
        corner_rows, corner_problems = compare(folder, corner)
        rows += corner_rows
        problems += corner_problems

    print(f"{'corner':6} {'figure':24} {'count':>5} {'worst':>8} {'at':24} {'model':>9} {'flat':>9} {'tolerance':>9}")
    for corner, label, count, difference, name, ours, theirs, tolerance in rows:
        print(f"{corner:6} {label:24} {count:5d} {difference:+8.2f} {name:24} {ours:9.2f} {theirs:9.2f} {tolerance:9.2f}")
    for problem in problems[:40]:
        print(problem)
    if len(problems) > 40:
        print(f"and {len(problems) - 40} more")

    worst = max((abs(row[3]) for row in rows), default=0.0)
    if problems:
        print(f"CHECK views FAIL at {' '.join(corners)}: {problems[0]} ({len(problems)} faults in all)")
        return 1
    print(f"CHECK views PASS LEF and Liberty at {' '.join(corners)} agree with flat timing, "
          f"{sum(row[2] for row in rows)} figures, worst {worst:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
