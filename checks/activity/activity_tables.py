#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

BENCH_TOP = "frc_tb.dut."
GATES_EXPECTED = 33


class TableError(Exception):
    pass


def relative(path):
    if not path.startswith(BENCH_TOP):
        raise TableError(f"probe outside the design: {path}")
    return path[len(BENCH_TOP):]


def parent(path):
    return path.rsplit(".", 1)[0] if "." in path else ""


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "frc"


def base_name(name):
    return re.sub(r"(\[[^\]]*\])+$", "", name)


def expand(register):
    match = re.search(r"\[(\d+)\.\.(\d+)\]", register)
    if not match:
        return [register]
    first, last = int(match.group(1)), int(match.group(2))
    return [register[:match.start()] + f"[{k}]" + register[match.end():] for k in range(first, last + 1)]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def share(hits, cycles):
    return hits / cycles if cycles else 0.0


def read_log(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines:
        raise TableError(f"{path} has no BENCH PASS line")
    if "BENCH FAIL" in lines:
        raise TableError(f"{path} has a BENCH FAIL line")

    cycles = None
    ports = []
    records = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "CYCLES":
                cycles = (int(fields[2]), int(fields[3]))
            elif fields[0] == "PORT":
                ports.append({"macro": fields[1], "port": fields[2], "pin": fields[3],
                              "after": int(fields[4]), "whole": int(fields[5])})
            elif fields[0] == "ACTIVITY":
                if len(fields) != 13:
                    raise ValueError("wrong field count")
                records.append({"kind": fields[1], "path": relative(fields[2]), "gate": fields[3],
                                "registers": fields[4], "width": int(fields[5]), "entries": int(fields[6]),
                                "entry": int(fields[7]), "hits": int(fields[8]), "cycles": int(fields[9]),
                                "loads": int(fields[10]), "violations": int(fields[11]), "enable": fields[12]})
        except (IndexError, ValueError) as error:
            raise TableError(f"{path}:{number}: unparsed line ({error}): {line[:120]}")
    if cycles is None:
        raise TableError(f"{path} has no CYCLES line")
    if len(ports) != 18:
        raise TableError(f"{path} has {len(ports)} PORT lines, 18 expected")
    if not records:
        raise TableError(f"{path} has no ACTIVITY lines")
    return cycles, ports, records


def entry_text(record, text):
    if record["entries"] == 1:
        return text
    e = record["entry"]
    if "entry" in text:
        return text.replace("entry", str(e))
    return " ".join(f"{name}[{e}]" for name in text.split())


def build(cycles, ports, records):
    after_cycles, whole_cycles = cycles

    # the APB side runs on pclk and is left out
    core = [r for r in records if not r["path"].startswith("u_apb.")]
    for r in core:
        if r["cycles"] != after_cycles:
            raise TableError(f"{r['path']} counted {r['cycles']} cycles, the ports {after_cycles}")
        if r["violations"] > 0:
            raise TableError(f"{r['path']} entry {r['entry']}: bits changed in {r['violations']} cycles "
                             f"with '{r['enable']}' low")

    port_rows = []
    for p in ports:
        port_rows.append([p["macro"], p["port"], p["pin"], p["after"], f"{share(p['after'], after_cycles):.4f}",
                          p["whole"], f"{share(p['whole'], whole_cycles):.4f}"])

    bank_rows = []
    for r in core:
        if r["kind"] != "bank":
            continue
        bank_rows.append({"instance": parent(r["path"]) or "frc",
                          "registers": entry_text(r, r["registers"]),
                          "width": r["width"], "enable": entry_text(r, r["enable"]),
                          "hits": r["hits"], "share": share(r["hits"], after_cycles), "loads": r["loads"]})
    bank_rows.sort(key=lambda b: (-b["width"], -b["share"], natural(b["instance"]), natural(b["registers"])))

    pins = {parent(r["path"]): r for r in core if r["kind"] == "gate"}
    if len(pins) != GATES_EXPECTED:
        raise TableError(f"{len(pins)} clock gates seen, {GATES_EXPECTED} expected")
    behind = defaultdict(list)
    for r in core:
        if r["kind"] == "gated":
            behind[parent(r["path"]) + "." + r["gate"]].append(r)
    if set(behind) != set(pins):
        missing = sorted(set(pins) - set(behind))
        unknown = sorted(set(behind) - set(pins))
        raise TableError(f"gates without registers {missing}, registers behind unknown gates {unknown}")

    gate_rows = []
    for gate, pin in sorted(pins.items(), key=lambda item: natural(item[0])):
        groups = behind[gate]
        for g in groups:
            if g["hits"] != pin["hits"]:
                raise TableError(f"{gate}: enable '{g['enable']}' true in {g['hits']} cycles, "
                                 f"the gate's pin in {pin['hits']}")
        gate_rows.append({"gate": gate, "enable": groups[0]["enable"], "bits": sum(g["width"] for g in groups),
                          "hits": pin["hits"], "share": share(pin["hits"], after_cycles),
                          "registers": " ".join(g["registers"] for g in groups)})

    return port_rows, bank_rows, gate_rows, core


def netlist_compare(core, registers_path):
    if not registers_path or not os.path.exists(registers_path):
        return None, [f"The synthesized register record ({registers_path or 'not given'}) is absent, "
                      "so no netlist comparison was made."]
    netlist = defaultdict(int)
    kept = defaultdict(int)
    pclk = 0
    names = set()
    for line in open(registers_path):
        if line.startswith("#") or line.startswith("source\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            raise TableError(f"unparsed line in {registers_path}: {line[:80]}")
        source, fate = fields[0], fields[1]
        if source.startswith("u_apb."):
            pclk += 1
            continue
        netlist[unit_of(source)] += 1
        kept[unit_of(source)] += fate == "kept"
        names.add(base_name(source))

    probed = defaultdict(int)
    probed_names = set()
    for r in core:
        if r["kind"] == "gate":
            continue
        instance = parent(r["path"])
        probed[unit_of(instance + ".x") if instance else "frc"] += r["width"]
        for register in r["registers"].split():
            for name in expand(register):
                probed_names.add(base_name(f"{instance}.{name}" if instance else name))

    lines = []
    mismatch = []
    for unit in sorted(set(netlist) | set(probed)):
        flag = "" if netlist[unit] == probed[unit] else "  MISMATCH"
        if flag:
            mismatch.append(unit)
        lines.append(f"  {unit:<16} {probed[unit]:>6} probed {netlist[unit]:>6} in the record ({kept[unit]} kept){flag}")
    unnamed = sorted(names - probed_names)
    if unnamed:
        mismatch.append("names")
        lines.append("  registers of the record that no probe names: " + " ".join(unnamed[:20]))
    extra = sorted(probed_names - names)
    if extra:
        lines.append("  probe names absent from the record: " + " ".join(extra[:20]))
    lines.append(f"  pclk domain in the record: {pclk} bits (left out)")
    return mismatch, lines


def write_tsv(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(v) for v in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers")
    args = parser.parse_args()

    try:
        cycles, ports, records = read_log(args.log)
        port_rows, bank_rows, gate_rows, core = build(cycles, ports, records)
        mismatch, netlist_lines = netlist_compare(core, args.registers)
    except TableError as error:
        print(f"ACTIVITY FAIL {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_tsv(os.path.join(args.out, "sram_ports.tsv"),
              ["macro", "port", "access", "cycles_after_reset", "share_after_reset", "cycles_whole_run",
               "share_whole_run"],
              port_rows + [["clk cycles", "-", "-", cycles[0], "1.0000", cycles[1], "1.0000"]])
    write_tsv(os.path.join(args.out, "banks.tsv"),
              ["instance", "registers", "width", "enable", "enable_cycles", "enable_share", "cycles_changed"],
              [[b["instance"], b["registers"], b["width"], b["enable"], b["hits"], f"{b['share']:.4f}", b["loads"]]
               for b in bank_rows])
    write_tsv(os.path.join(args.out, "gates.tsv"),
              ["gate", "enable", "bits", "enable_cycles", "enable_share", "registers"],
              [[g["gate"], g["enable"], g["bits"], g["hits"], f"{g['share']:.4f}", g["registers"]]
               for g in gate_rows])

    ungated = sum(b["width"] for b in bank_rows)
    gated = sum(g["bits"] for g in gate_rows)
    weighted = sum(b["width"] * b["share"] for b in bank_rows)
    always = sum(b["width"] for b in bank_rows if b["enable"] == "1'b1")
    families = defaultdict(lambda: [0, 0, 0.0])
    for b in bank_rows:
        key = (b["instance"], re.sub(r"\[\d+\]", "[i]", b["registers"]))
        families[key][0] += 1
        families[key][1] += b["width"]
        families[key][2] += b["width"] * b["share"]
    store_reads = [p for p in port_rows if p[0].startswith("u_block_store") and p[1] == "read"]
    store_writes = [p for p in port_rows if p[0].startswith("u_block_store") and p[1] == "write"]

    summary = [
        "Workload activity of the SRAM ports and register banks",
        "",
        f"clk cycles: {cycles[0]} after the core reset (edges with the synchronized reset high), "
        f"{cycles[1]} in the whole run including reset.",
        f"Block store: each of the eight macros read in {store_reads[0][3]} cycles "
        f"({float(store_reads[0][4]):.1%}), written in {min(p[3] for p in store_writes)} to "
        f"{max(p[3] for p in store_writes)} cycles.",
        f"Return buffer: read in {port_rows[16][3]} cycles, written in {port_rows[17][3]} cycles.",
        "",
        f"clk-domain flops: {ungated + gated}, of which {gated} behind the {len(gate_rows)} clock gates "
        f"and {ungated} ungated in {len(bank_rows)} banks.",
        f"Ungated bits loading on every cycle (enable 1'b1): {always}.",
        f"Ungated bits weighted by enable share: {weighted:.1f} of {ungated} "
        f"({share(weighted, ungated):.1%}).",
        "",
        "Ungated banks by register family (banks, bits, bit-weighted enable share):",
    ]
    for (instance, registers), (count, width, load) in sorted(families.items(), key=lambda f: -f[1][1]):
        summary.append(f"  {instance:<16} {registers[:60]:<60} {count:>3} {width:>5} {share(load, width):.4f}")
    summary += ["", "Synthesized register record against the probes, bits per unit:"] + netlist_lines
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")

    if mismatch:
        print(f"ACTIVITY FAIL probes and register record differ: {' '.join(mismatch)}", file=sys.stderr)
        return 1
    print(f"ACTIVITY PASS {len(bank_rows)} banks, {ungated} ungated and {gated} gated bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
