#!/usr/bin/env python3
# State correspondence of the two copies in a miter that the proof script has read (model.json, gates
# already turned into enables). Each flop of the second copy is paired with the flop of the first that
# has the same name, both are cut, and their outputs become one free input. The miter's assertions and
# the equality of each pair's next value must then hold for every state and input, so equal states
# and equal inputs give equal outputs and equal next states.
import json
import pathlib
import re
import subprocess
import sys
import time

name, folder, seconds = sys.argv[1], pathlib.Path(sys.argv[2]), int(sys.argv[3])
start = time.time()


def verdict(word, detail):
    line = f"{name}: {word} ({detail}, {time.time() - start:.0f} s)"
    (folder / "correspond.txt").write_text(line + "\n")
    print(line)
    sys.exit(0)


design = json.load(open(folder / "model.json"))
top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))
cells, netnames = top["cells"], top["netnames"]
last = max(b for n in netnames.values() for b in n["bits"] if isinstance(b, int))

flops = {cell_name: cell for cell_name, cell in cells.items() if cell["type"] in ("$dff", "$dffe")}
others = {cell["type"] for cell in cells.values() if "CLK" in cell["connections"] or "EN" in cell["connections"]
          and "Q" in cell["connections"] or cell["type"].startswith("$mem") or cell["type"] in ("$ff", "$anyinit", "$sr")}
others -= {"$dff", "$dffe"}
if others:
    verdict("UNDECIDED", f"state of type {' '.join(sorted(others))} is not handled")

# read registers that a memory took in keep only a $-name, such as $\u_gold.u_intake.buffer_data$rdreg[0]$q
def twin_name(net_name):
    for gold, mutant in (("u_gold.", "u_mutant."), ("$\\u_gold.", "$\\u_mutant.")):
        if net_name.startswith(gold):
            return mutant + net_name.removeprefix(gold)
    return None


named = {}
for net_name, net in netnames.items():
    if twin_name(net_name):
        for index, bit in enumerate(net["bits"]):
            named.setdefault(bit, []).append((net_name, index))
driver = {}
for cell_name, cell in flops.items():
    for index, bit in enumerate(cell["connections"]["Q"]):
        driver[bit] = (cell_name, index)

pairs = {}
for cell_name, cell in flops.items():
    for bit in cell["connections"]["Q"]:
        for net_name, offset in named.get(bit, []):
            twin = netnames.get(twin_name(net_name))
            if twin is not None and len(twin["bits"]) == len(netnames[net_name]["bits"]) and twin["bits"][offset] in driver:
                pairs[bit] = twin["bits"][offset]
                break
if len(pairs) * 2 != len(driver) or len(set(pairs.values())) != len(pairs):
    verdict("UNDECIDED", f"{len(driver) - 2 * len(pairs)} flop bits have no pair")


def clock(bit):
    cell = cells[driver[bit][0]]
    return cell["connections"]["CLK"], cell["parameters"].get("CLK_POLARITY", "1").lstrip("0")


for gold, mutant in pairs.items():
    if clock(gold) != clock(mutant):
        verdict("UNDECIDED", f"{driver[gold][0]} and {driver[mutant][0]} take different clocks")


def add(kind, inputs, parameters=None):
    global last
    last += 1
    cells[f"$correspond_cell${last}"] = {
        "hide_name": 1, "type": kind, "attributes": {},
        "parameters": parameters or {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "port_directions": {**{pin: "input" for pin in inputs}, "Y": "output"},
        "connections": {**inputs, "Y": [last]},
    }
    netnames[f"$correspond${last}"] = {"hide_name": 1, "bits": [last], "attributes": {}}
    return last


# next value of each flop bit, with its own output held when it is not enabled
def next_value(bit):
    cell_name, index = driver[bit]
    links = cells[cell_name]["connections"]
    value = links["D"][index]
    if cells[cell_name]["type"] == "$dffe":
        enable = links["EN"][0]
        if cells[cell_name]["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
            value, bit = bit, value
        value = add("$mux", {"A": [bit], "B": [value], "S": [enable]}, {"WIDTH": "1"})
    return value


checks = []
for gold, mutant in pairs.items():
    checks.append(add("$eq", {"A": [next_value(gold)], "B": [next_value(mutant)]}))

# the pair becomes one free input, and both flops go
replace = {}
for gold, mutant in pairs.items():
    replace[mutant] = gold
for cell_name in flops:
    del cells[cell_name]
for cell in cells.values():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            cell["connections"][pin] = [replace.get(bit, bit) for bit in bits]
state = sorted(pairs)
top["ports"]["correspond_state"] = {"direction": "input", "bits": state}
netnames["correspond_state"] = {"hide_name": 0, "bits": state, "attributes": {}}
for net in netnames.values():
    net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]

for index, bit in enumerate(checks):
    cells[f"$correspond_check${index}"] = {
        "hide_name": 1, "type": "$check", "attributes": {},
        "parameters": {"ARGS_WIDTH": "0" * 32, "FLAVOR": "assert", "FORMAT": " ", "PRIORITY": "1" * 32,
                       "TRG_ENABLE": "0" * 32, "TRG_POLARITY": "", "TRG_WIDTH": "0" * 32},
        "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
        "connections": {"A": [bit], "ARGS": [], "EN": ["1"], "TRG": []},
    }
json.dump(design, open(folder / "correspond.json", "w"))

# one combinational miter for the equivalence checker's prover
module = next(module_name for module_name, module in design["modules"].items() if module is top)
(folder / "correspond.ys").write_text(f"""read_json correspond.json
prep -top {module}
chformal -lower
setundef -undriven -anyseq
opt -full
techmap
opt -fast
aigmap
opt_clean
write_aiger -I -B correspond.aig
""")
try:
    done = subprocess.run(["yosys", "-q", "-l", "correspond.log", "correspond.ys"], cwd=folder,
                          capture_output=True, text=True, timeout=seconds)
except subprocess.TimeoutExpired:
    verdict("UNDECIDED", "the miter was not written in time")
if done.returncode != 0:
    verdict("UNDECIDED", "the miter was not written, see correspond.log")
header = (folder / "correspond.aig").open("rb").readline().split()
if header[3] != b"0":
    verdict("UNDECIDED", f"{int(header[3])} flops are left in the miter")
try:
    done = subprocess.run(["yosys-abc", "-c", "read_aiger correspond.aig; orpos; strash; iprove"], cwd=folder,
                          capture_output=True, text=True, timeout=seconds)
except subprocess.TimeoutExpired:
    verdict("UNDECIDED", f"no result in {seconds} s")
(folder / "correspond_abc.log").write_text(done.stdout)
if re.search(r"^UNSATISFIABLE", done.stdout, re.M):
    verdict("CORRESPONDS", f"state correspondence of {len(pairs)} flop bits")
if re.search(r"^SATISFIABLE", done.stdout, re.M):
    verdict("REFUTED", "equal states give different next states or outputs, see correspond_abc.log")
verdict("UNDECIDED", "the prover gave no result, see correspond_abc.log")
