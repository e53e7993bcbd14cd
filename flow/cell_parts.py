#!/usr/bin/env python3
"""Cells and cell area of a flat netlist by unit and by part.

A register or clock gate belongs to the part that its instance name gives. A logic cell belongs
to the part of every register, clock gate or output port that it drives through logic alone: to
that part where there is one, to the shared logic of the parts' common stage (a part named
stage/name) or unit where they lie in one unit, and to the block's shared logic otherwise.
"""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            if end < 0:
                end = len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                sys.exit(f"cell_parts: no area for {name} in {path}")
            outputs = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)", body):
                direction = re.compile(r"direction\s*:\s*\"?(\w+)").search(body, pin.end())
                if direction and direction.group(1) == "output":
                    outputs.add(pin.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body)) or "memory" in body[:2000]
            cells[name] = (float(area.group(1)), outputs, sequential)
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    outputs = set()
    for declaration in re.finditer(r"\boutput\s+(\[[^\]]*\]\s*)?([^;]+);", text):
        for name in declaration.group(2).split(","):
            outputs.add(name.strip().lstrip("\\").strip())
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [net.strip() for net in value.strip("{}").split(",") if net.strip()]
            else:
                pins[pin.group(1)] = [value] if value else []
        instances.append((master, name.lstrip("\\"), pins))
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text)
    return instances, outputs, assigns


def net_base(net):
    net = net.lstrip("\\").strip()
    return re.sub(r"\s*\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob, repeated")
    parser.add_argument("--parts", required=True, help="file of 'unit part regex' lines, first match wins")
    parser.add_argument("--unit", help="list the parts of this unit")
    args = parser.parse_args()

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit("cell_parts: no Liberty file")
    library = read_liberty(paths)

    rules = []
    with open(args.parts) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            unit, part, pattern = line.split(None, 2)
            rules.append((unit, part, re.compile(pattern)))

    def classify(name):
        for unit, part, pattern in rules:
            if pattern.search(name):
                return (unit, part)
        sys.exit(f"cell_parts: no part for {name}")

    instances, port_outputs, assigns = read_netlist(args.netlist)
    if not instances:
        sys.exit("cell_parts: no instances read")

    driver = {}
    readers = defaultdict(list)
    anchored = {}
    logic = []
    for index, (master, name, pins) in enumerate(instances):
        if master not in library:
            sys.exit(f"cell_parts: cell {master} of {name} is in no Liberty file")
        area, outputs, sequential = library[master]
        if not outputs:
            sys.exit(f"cell_parts: cell {master} has no output pin")
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    driver[net] = index
                else:
                    readers[net].append(index)
        if sequential or master.startswith(("ICG", "fake")):
            anchored[index] = classify(name)
        else:
            logic.append(index)

    alias = defaultdict(list)
    for target, source in assigns:
        alias[source.lstrip("\\")].append(target.lstrip("\\"))

    port_part = ("ports", "outputs")
    memo = {}

    def sinks(index):
        if index in anchored:
            return frozenset([anchored[index]])
        if index in memo:
            return memo[index]
        memo[index] = frozenset()
        found = set()
        master, name, pins = instances[index]
        outputs = library[master][1]
        for pin, pin_nets in pins.items():
            if pin not in outputs:
                continue
            nets = [alias_name for net in pin_nets for alias_name in [net] + alias.get(net.lstrip("\\"), [])]
            for each in nets:
                if net_base(each) in port_outputs or each.lstrip("\\") in port_outputs:
                    found.add(port_part)
                for reader in readers.get(each, []):
                    found |= sinks(reader)
        memo[index] = frozenset(found)
        return memo[index]

    sys.setrecursionlimit(1000000)
    order = sorted(logic, key=lambda index: -len(instances[index][2]))
    totals = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for index, part in anchored.items():
        master = instances[index][0]
        entry = totals[part]
        if master.startswith("ICG"):
            entry[1] += 1
        else:
            entry[0] += 1
        entry[3] += library[master][0]
    for index in order:
        reached = sinks(index)
        units = {unit for unit, _ in reached}
        if len(reached) == 1:
            part = next(iter(reached))
        elif len(units) == 1:
            names = [name.split("/") for _, name in reached]
            common = []
            for level in zip(*names):
                if len(set(level)) > 1:
                    break
                common.append(level[0])
            part = (next(iter(units)), "/".join(common) + "/shared" if common else "shared")
        elif not reached:
            part = ("block", "unread")
        else:
            part = ("block", "shared")
        entry = totals[part]
        entry[2] += 1
        entry[4] += library[instances[index][0]][0]

    print("unit\tpart\tregisters\tclock_gates\tlogic_cells\tcells\tarea_um2")
    by_unit = defaultdict(lambda: [0, 0, 0, 0.0])
    for (unit, part), (registers, gates, cells, register_area, logic_area) in sorted(totals.items()):
        by_unit[unit][0] += registers
        by_unit[unit][1] += gates
        by_unit[unit][2] += cells
        by_unit[unit][3] += register_area + logic_area
        if args.unit is None or unit == args.unit:
            print(f"{unit}\t{part}\t{registers}\t{gates}\t{cells}\t{registers + gates + cells}\t{register_area + logic_area:.1f}")
    print()
    print("unit\tregisters\tclock_gates\tlogic_cells\tcells\tarea_um2")
    all_cells = 0
    for unit, (registers, gates, cells, area) in sorted(by_unit.items()):
        all_cells += registers + gates + cells
        print(f"{unit}\t{registers}\t{gates}\t{cells}\t{registers + gates + cells}\t{area:.1f}")
    print(f"total\t\t\t\t{all_cells}\t{sum(entry[3] for entry in by_unit.values()):.1f}")
    if all_cells != len(instances):
        sys.exit(f"cell_parts: counted {all_cells} of {len(instances)} instances")


if __name__ == "__main__":
    main()
