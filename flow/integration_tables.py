import argparse
import bisect
import pathlib
import re
import sys

BEGIN = ".. generated tables, begin"
END = ".. generated tables, end"

# operating point of the Liberty figures
TRANSITION_PS = 20.0
LOAD_FF = 10.0

CORNERS = ("ss", "tt", "ff")
SIDE_ORDER = ("west", "north", "east", "south")

# interface groups by port name, first match wins
GROUPS = (
    ("load-store write port", r"^ls_"),
    ("L2 read request and return", r"^l2rd_"),
    ("L2 write", r"^l2wr_"),
    ("L2 link", r"^l2_link_up$"),
    ("APB", r"^apb_"),
    ("scan", r"^scan_"),
    ("resets", r"^(rst_n|presetn)$"),
    ("clocks", r"^(clk|pclk)$"),
)


def group_of(port):
    for name, pattern in GROUPS:
        if re.search(pattern, port):
            return name
    raise ValueError(f"port {port} is in no interface group")


def split_bit(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.group(1), found.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        layer = re.search(r"LAYER\s+(\S+)", body).group(1)
        x1, y1, x2, y2 = map(float, re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body).groups())
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        pins.append({"name": name, "direction": direction, "layer": layer, "side": side, "along": along})
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return width, height, pins


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    for bit in bits:
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def pin_rows(pins):
    # runs of one bus's pins that follow one another along an edge on one layer
    rows = []
    for side in SIDE_ORDER:
        on_side = sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: pin["along"])
        run = []
        for pin in on_side + [None]:
            if run and pin is not None:
                bus, bit = split_bit(pin["name"])
                last_bus, last_bit = split_bit(run[-1]["name"])
                if bit is not None and bus == last_bus and pin["layer"] == run[-1]["layer"]:
                    run.append(pin)
                    continue
            if run:
                rows.append(run)
            run = [pin] if pin is not None else []

    table = []
    for run in rows:
        first, last = run[0], run[-1]
        bus, bit = split_bit(first["name"])
        bits = [split_bit(pin["name"])[1] for pin in run]
        name = bus if bit is None else f"{bus}[{bit_ranges(bits)}]"
        axis = "y" if first["side"] in ("west", "east") else "x"
        if len(run) == 1:
            position = f"{axis} {first['along']:.3f}"
        else:
            ordered = bits == sorted(bits) or bits == sorted(bits, reverse=True)
            position = f"{axis} {first['along']:.3f} to {last['along']:.3f}{'' if ordered else ', bits mixed'}"
        table.append([name, first["direction"], first["side"], first["layer"], position])
    return table


def parse_liberty(path):
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    pending = ""
    for line in path.read_text().splitlines():
        line = re.sub(r"/\*.*?\*/", "", line).strip()
        if not line:
            continue
        if pending:
            pending += line
            if not pending.endswith(";"):
                continue
            line, pending = pending, ""
        opened = re.match(r"^(\w+)\s*\((.*)\)\s*\{$", line)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2).strip('"'), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
        elif re.match(r"^\w+\s*:", line):
            key, value = line.rstrip(";").split(":", 1)
            stack[-1]["attributes"][key.strip()] = value.strip().strip('"')
        elif re.match(r"^\w+\s*\(", line):
            if not line.endswith(";"):
                pending = line.rstrip("\\")
                continue
            key = line.split("(", 1)[0].strip()
            value = line[line.index("(") + 1:line.rindex(")")]
            stack[-1]["attributes"][key] = value
        else:
            raise ValueError(f"{path}: unparsed line {line!r}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text.replace("\\", ""))]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[position]) / (axis[position + 1] - axis[position])
    return position, position + 1, share


def table_value(table, templates, point):
    if table["name"] == "scalar":
        return numbers(table["attributes"]["values"])[0][0]
    template = templates[table["name"]]
    axes = []
    for index in ("index_1", "index_2"):
        source = table["attributes"].get(index) or template.get(index)
        if source:
            axes.append(numbers(source)[0])
    variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
    values = numbers(table["attributes"]["values"])
    at = [point[variable] for variable in variables]
    if len(axes) == 1:
        low, high, share = interpolate(axes[0], values, at[0])
        row = values[0]
        return row[low] + share * (row[high] - row[low])
    low1, high1, share1 = interpolate(axes[0], values, at[0])
    low2, high2, share2 = interpolate(axes[1], values, at[1])
    near = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
    far = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
    return near + share1 * (far - near)


def liberty_figures(path):
    library = parse_liberty(path)["children"][0]
    templates = {group["name"]: group["attributes"] for group in library["children"] if group["kind"] == "lu_table_template"}
    cell = next(group for group in library["children"] if group["kind"] == "cell")
    point = {
        "related_pin_transition": TRANSITION_PS,
        "constrained_pin_transition": TRANSITION_PS,
        "input_net_transition": TRANSITION_PS,
        "total_output_net_capacitance": LOAD_FF,
    }
    pins = []
    for group in cell["children"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [child for child in group["children"] if child["kind"] == "pin"]

    figures = []
    for pin in pins:
        for timing in (child for child in pin["children"] if child["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin", pin["name"])
            tables = {child["kind"]: table_value(child, templates, point) for child in timing["children"]
                      if child["kind"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            if kind in ("setup_rising", "hold_rising"):
                figures.append((kind.split("_")[0], pin["name"], clock, max(tables.values())))
            elif kind == "rising_edge":
                early = "sdf_cond" in timing["attributes"]
                value = min(tables.values()) if early else max(tables.values())
                figures.append(("output_early" if early else "output_late", pin["name"], clock, value))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                pick = min if kind.startswith("min") else max
                figures.append(("insertion_" + kind[:3], pin["name"], pin["name"], pick(tables.values())))
    if not figures:
        raise ValueError(f"{path}: no timing arcs")
    return figures


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    return lines


def timing_tables(corners):
    by_corner = {corner: liberty_figures(path) for corner, path in corners.items()}
    names = list(corners)

    def worst(kind, pick):
        result = {}
        for corner, figures in by_corner.items():
            for figure_kind, port, clock, value in figures:
                if figure_kind != kind:
                    continue
                key = (group_of(port), clock)
                result.setdefault(key, {})
                old = result[key].get(corner)
                result[key][corner] = value if old is None else pick(old, value)
        return result

    def cells(values):
        return [f"{values[corner]:.1f}" if corner in values else "" for corner in names]

    setup = worst("setup", max)
    hold = worst("hold", max)
    inputs = []
    for key in sorted(set(setup) | set(hold), key=lambda key: ([name for name, _ in GROUPS].index(key[0]), key[1])):
        inputs.append([key[0], f"``{key[1]}``"] + cells(setup.get(key, {})) + cells(hold.get(key, {})))
    late = worst("output_late", max)
    early = worst("output_early", min)
    outputs = []
    for key in sorted(set(late) | set(early), key=lambda key: ([name for name, _ in GROUPS].index(key[0]), key[1])):
        outputs.append([key[0], f"``{key[1]}``"] + cells(late.get(key, {})) + cells(early.get(key, {})))
    insertion_min = worst("insertion_min", min)
    insertion_max = worst("insertion_max", max)
    clocks = []
    for key in sorted(set(insertion_min) | set(insertion_max), key=lambda key: key[1]):
        clocks.append([f"``{key[1]}``"] + cells(insertion_min.get(key, {})) + cells(insertion_max.get(key, {})))

    upper = [name.upper() for name in names]
    lines = ["Setup and hold at the inputs, worst over each group's pins (ps):", ""]
    lines += list_table(["group", "clock"] + [f"setup {name}" for name in upper] + [f"hold {name}" for name in upper], inputs)
    lines += ["", "Clock to output, latest and earliest over each group's pins (ps):", ""]
    lines += list_table(["group", "clock"] + [f"late {name}" for name in upper] + [f"early {name}" for name in upper], outputs)
    lines += ["", "Clock insertion from the clock pin to the registers and SRAMs (ps):", ""]
    lines += list_table(["clock"] + [f"early {name}" for name in upper] + [f"late {name}" for name in upper], clocks)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--document", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.views / "frc.lef")
    corners = {corner: arguments.views / f"frc_{corner}.lib" for corner in CORNERS}
    for path in corners.values():
        if not path.exists():
            sys.exit(f"no {path}")

    lines = [BEGIN, "",
             f"The tables below are generated by ``make integration-tables`` from the views of {arguments.run}.", "",
             "Pins", "----", "",
             f"The block is {width:.3f} by {height:.3f} um. Positions are the pin centres in um from the block's "
             "lower left corner, along the edge that holds the pin. Pins of one bus that follow one another on an "
             "edge and layer share a row, and where their order along the edge is not that of their bits, the row "
             "says so (the LEF gives each pin's place).", ""]
    lines += list_table(["pin", "direction", "edge", "layer", "position"],
                        [[f"``{row[0]}``"] + row[1:] for row in pin_rows(pins)])
    lines += ["", "Port timing", "-----------", "",
              f"The figures are read from each corner's Liberty at a transition of {TRANSITION_PS:.0f} ps on the clock "
              f"and data pins and a load of {LOAD_FF:.0f} fF. Setup and hold are counted from the clock edge at the "
              "block's clock pin and hold the block's 5% derate. Clock to output and insertion are without the "
              "derate, which the parent applies to the block's arcs.", ""]
    lines += timing_tables(corners)
    lines += ["", END]

    text = arguments.document.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"{arguments.document}: needs one '{BEGIN}' and one '{END}' line")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    arguments.document.write_text(head + "\n".join(lines) + tail)
    print(f"{arguments.document}: {len(pin_rows(pins))} pin rows from {len(pins)} pins, timing at {', '.join(CORNERS)}")


if __name__ == "__main__":
    main()
