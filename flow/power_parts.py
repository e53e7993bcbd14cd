#!/usr/bin/env python3
"""Power by unit and by SRAM clock pin from sign-off's per-instance power, and the saving that clock
gates on the SRAM clock pins and on the register banks should bring, from the workload's activity.

A gated flop or SRAM clock pin keeps the share of its power that comes with the cycles in which its
gate is open: the cycles in which it loads, and the cycles of reset, in which every gate is open.
Each gate costs 0.40 uW and 2.9 uW for each unit of its open share, as release 1.1's 33 gates do.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

# planned gates: name, flops (a pattern of instance names) or SRAM pins, and the activity row that
# gives the gate's open cycles (a pattern over the bank or port tables)
SRAM_PINS = [(f"u_block_store.g_macro[{k}].u_ram.u_macro", pin, port)
             for k in range(8) for pin, port in (("rclk", "read"), ("wclk", "write"))]
BANKS = [
    ("eviction, merged-block slots", r"^u_evict\.slot_(texels|addr|row)", r"^u_evict\tslot_texels"),
    ("eviction, spare slots", r"^u_evict\.spare_(texels|addr|row)", r"^u_evict\tspare_row"),
    ("block store, read register", r"^u_block_store\.read_texels", r"^u_block_store\tread_texels"),
    ("eviction, full-block queue", r"^u_evict\.queue\\?\[", r"^u_evict\tqueue\["),
    ("intake, skid buffer", r"^u_intake\.buffer_", r"^u_intake\tbuffer_addr"),
    ("read-merge, decode register", r"^u_readmerge\.decode_(row|tag|mask|data)", r"^u_readmerge\tdecode_row"),
    ("read-merge, reads needed", r"^u_readmerge\.need_read", r"^u_readmerge\tneed_read"),
    ("read-merge, reads pending", r"^u_readmerge\.pending", r"^u_readmerge\tpending"),
    ("read-merge, returns held", r"^u_readmerge\.returned", r"^u_readmerge\treturned"),
    ("read-merge, launch register", r"^u_readmerge\.launch_(row|tag|mask)", r"^u_readmerge\tlaunch_row"),
    ("registers, APB answer", r"^u_regs\.core_(err|rdata)", r"^u_regs\tcore_err"),
    ("read-merge, L2 request", r"^u_readmerge\.l2rd_req_(addr|tag)", r"^u_readmerge\tl2rd_req_addr"),
    ("eviction, read register's row and address", r"^u_evict\.out_(row|addr)", r"^u_evict\tout_row"),
]
GATE_IDLE_UW = 0.40
GATE_OPEN_UW = 2.9


def unit_of(name):
    head = name.split(".")[0].split("/")[0]
    return head if head.startswith("u_") else "top, fill and tree"


parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("activity", help="folder with sram_ports.tsv and banks.tsv of make activity")
args = parser.parse_args()

rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
if not rows or "total_w" not in rows[0]:
    sys.exit(f"power_parts: {args.instances} has no per-instance power")
ports = list(csv.DictReader(open(f"{args.activity}/sram_ports.tsv"), delimiter="\t"))
banks = open(f"{args.activity}/banks.tsv").read().splitlines()
summary = open(f"{args.activity}/summary.txt").read()
found = re.search(r"clk cycles: (\d+) after the core reset .*?, (\d+) in the whole run", summary)
if not found:
    sys.exit("power_parts: the activity summary has no cycle counts")
after_reset, whole = int(found.group(1)), int(found.group(2))
reset_cycles = whole - after_reset

power = {row["instance"]: row for row in rows}
by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
for row in rows:
    part = by_unit[unit_of(row["instance"])]
    for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
        part[index] += float(row[key])
total = sum(part[3] for part in by_unit.values())
print("unit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
for unit, part in sorted(by_unit.items(), key=lambda item: -item[1][3]):
    print(unit + "\t" + "\t".join(f"{value * 1e3:.3f}" for value in part))
print(f"instances\t\t\t\t{total * 1e3:.3f}")


def open_share(cycles):
    return (cycles + reset_cycles) / whole


def gate_uw(share):
    return GATE_IDLE_UW + GATE_OPEN_UW * share


print("\ngate\tpower_now_mw\topen_share\tsaving_mw")
saved = 0.0
gates = 0.0
for macro, pin, port in SRAM_PINS + [("u_readmerge.u_buffer.u_macro", "clk", "both")]:
    if macro not in power:
        sys.exit(f"power_parts: no power for {macro}")
    pins = 1 if pin == "clk" else 2
    pin_w = float(power[macro]["internal_w"]) / pins
    if port == "both":
        cycles = sum(int(p["cycles_whole_run"]) for p in ports if p["macro"] == macro)
        cycles -= 0
    else:
        matches = [p for p in ports if p["macro"] == macro and p["port"] == port]
        if len(matches) != 1:
            sys.exit(f"power_parts: no {port} activity for {macro}")
        cycles = int(matches[0]["cycles_whole_run"])
    share = open_share(cycles)
    saving = pin_w * (1 - share)
    saved += saving
    gates += gate_uw(share) * 1e-6
    print(f"{macro}/{pin}\t{pin_w * 1e3:.3f}\t{share:.4f}\t{saving * 1e3:.3f}")

for name, flops, bank in BANKS:
    selected = [row for row in rows if re.search(flops, row["instance"]) and row["cell"].startswith(("SDF", "DFF"))]
    lines = [line for line in banks if re.search(bank, line)]
    if not selected or not lines:
        sys.exit(f"power_parts: {name} matches {len(selected)} flops and {len(lines)} activity rows")
    cycles = sum(int(line.split("\t")[4]) for line in lines)
    share = min(1.0, open_share(cycles))
    now = sum(float(row["internal_w"]) for row in selected)
    saving = now * (1 - share)
    saved += saving
    gates += gate_uw(share) * 1e-6
    print(f"{name} ({len(selected)} flops)\t{now * 1e3:.3f}\t{share:.4f}\t{saving * 1e3:.3f}")

print(f"\nsaving of the pins and flops\t{saved * 1e3:.2f} mW")
print(f"power of the new gates\t{gates * 1e3:.3f} mW")
print(f"net saving\t{(saved - gates) * 1e3:.2f} mW")
