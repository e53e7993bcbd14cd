#!/usr/bin/env python3
# A flop on GCLK of a latch-based gate takes D at a rising edge of CLK exactly when ENA or SE was high
# before that edge, so each gate cell is replaced by that enable on the flops that it clocks. The
# gate's inputs come from flops on the same clock, so the two agree at every edge. A flop or memory
# port with an enable of its own keeps it, ANDed with the gate's.
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
PORTS = {"$memrd": ["RD"], "$memrd_v2": ["RD"], "$memwr": ["WR"], "$memwr_v2": ["WR"],
         "$mem": ["RD", "WR"], "$mem_v2": ["RD", "WR"]}


def flag(cell, parameter, index=0):
    value = cell["parameters"].get(parameter, "1")[::-1]
    return index < len(value) and value[index] == "1"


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

    last = max(b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int))

    def logic(kind, cell_name, net_name, inputs):
        global last
        last += 1
        pins = dict(zip("AB", inputs))
        cells[cell_name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {**{f"{pin}_{key}": value for pin in pins for key, value in (("SIGNED", "0"), ("WIDTH", "1"))},
                           "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {**{pin: "input" for pin in pins}, "Y": "output"},
            "connections": {**pins, "Y": [last]},
        }
        module["netnames"][net_name] = {"hide_name": 1, "bits": [last], "attributes": {}}
        return [last]

    # ENA | SE, one $or for each gate
    enables = {}
    for index, (gated, (clock, enable, scan)) in enumerate(gates.items()):
        enables[gated] = (clock, logic("$or", f"$gate_enable_or${index}", f"$gate_enable${index}", [enable, scan]))

    # an enable of its own AND the gate's
    def both(own, enable, polarity):
        if not polarity:
            own = logic("$not", f"$own_enable_not${last + 1}", f"$own_enable_low${last + 1}", [own])
        return logic("$and", f"$gate_enable_and${last + 1}", f"$gated_enable${last + 1}", [own, enable])

    for cell_name, cell in list(cells.items()):
        links = cell["connections"]

        # Memory ports on a gated clock move to the gate's CLK. A single port ($memrd, $memwr) has CLK
        # and EN, and a whole memory has one RD_CLK or WR_CLK bit for each of its ports.
        if cell["type"] in PORTS:
            for side in PORTS[cell["type"]]:
                prefix = "" if "CLK" in links else f"{side}_"
                clocks, own = links.get(f"{prefix}CLK", []), links.get(f"{prefix}EN", [])
                width = len(own) // len(clocks) if clocks else 0
                for port, bit in enumerate(clocks):
                    if (bit,) not in enables:
                        continue
                    if not flag(cell, f"{prefix}CLK_ENABLE", port):
                        sys.exit(f"{name}: {cell_name} has an unclocked port on a gated clock")
                    if not flag(cell, f"{prefix}CLK_POLARITY", port):
                        sys.exit(f"{name}: {cell_name} takes the falling edge of a gated clock")
                    clock, enable = enables[(bit,)]
                    clocks[port] = clock[0]
                    for offset in range(port * width, (port + 1) * width):
                        own[offset] = both([own[offset]], enable, True)[0]
            continue

        if cell["type"] not in ("$dff", "$dffe") or tuple(links["CLK"]) not in enables:
            if any(tuple(links.get(pin, [])) in enables for pin in ("CLK", "RD_CLK", "WR_CLK")):
                sys.exit(f"{name}: {cell_name} ({cell['type']}) on a gated clock is not handled")
            continue
        clock, enable = enables[tuple(links["CLK"])]
        if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            sys.exit(f"{name}: {cell_name} takes the falling edge of a gated clock")
        if cell["type"] == "$dffe":
            enable = both(links["EN"], enable, flag(cell, "EN_POLARITY"))
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        links["CLK"] = clock
        links["EN"] = enable

    # no other reader of a gated clock may remain
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any((bit,) in enables for bit in bits):
                sys.exit(f"{name}: {cell_name}.{pin} reads a gated clock")

json.dump(design, open(target, "w"))
