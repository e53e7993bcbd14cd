#!/usr/bin/env python3
# A flop on GCLK of a latch-based gate takes D at a rising edge of CLK exactly when ENA or SE was high
# before that edge, so each gate cell is replaced by that enable on the flops that it clocks. The
# gate's inputs come from flops on the same clock, so the two agree at every edge.
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"

source, target = sys.argv[1:3]
design = json.load(open(source))

for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        links = cell["connections"]
        gated = tuple(links["GCLK"])
        gates[gated] = (links["CLK"], links["ENA"], links["SE"])
        del cells[cell_name]

    if not gates:
        continue

    # ENA | SE, one $or for each gate
    enables = {}
    for index, (gated, (clock, enable, scan)) in enumerate(gates.items()):
        wire = max(b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)) + 1
        cells[f"$gate_enable_or${index}"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": enable, "B": scan, "Y": [wire]},
        }
        module["netnames"][f"$gate_enable${index}"] = {"hide_name": 1, "bits": [wire], "attributes": {}}
        enables[gated] = (clock, [wire])

    for cell_name, cell in cells.items():
        links = cell["connections"]
        if cell["type"] not in ("$dff", "$dffe") or tuple(links["CLK"]) not in enables:
            if any(tuple(links.get(pin, [])) in enables for pin in ("CLK", "RD_CLK", "WR_CLK")):
                sys.exit(f"{name}: {cell_name} ({cell['type']}) on a gated clock is not handled")
            continue
        clock, enable = enables[tuple(links["CLK"])]
        if cell["type"] == "$dffe":
            sys.exit(f"{name}: {cell_name} has an enable of its own on a gated clock")
        if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            sys.exit(f"{name}: {cell_name} takes the falling edge of a gated clock")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        links["CLK"] = clock
        links["EN"] = enable

    # no other reader of a gated clock may remain
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and tuple(bits) in enables:
                sys.exit(f"{name}: {cell_name}.{pin} reads a gated clock")

json.dump(design, open(target, "w"))
