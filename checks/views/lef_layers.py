import argparse
import re
import sys

# Every metal shape that the layout's nets draw must lie under an obstruction of the abstract on
# its layer, or inside a pin of its own net there, so that a parent keeps its own metal off it.
# Wires count by their centre lines, special wires by their width, and a via by its point on the
# layer that its route names.

TOLERANCE = 0.001
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "ORIGINAL": 1, "PATTERN": 1,
                    "ESTCAP": 1, "NONDEFAULTRULE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1}


class Unparsed(Exception):
    pass


def lef_macro(path, name):
    pins = {}
    obstructions = {}
    size = None
    state = None
    pin = None
    layer = None
    in_macro = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if not in_macro:
            if words[:2] == ["MACRO", name]:
                in_macro = True
            continue
        if words == ["END", name]:
            return size, pins, obstructions
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            state = "pin"
        elif words[0] == "PORT" and state == "pin":
            state = "port"
        elif words[0] == "OBS":
            state = "obs"
        elif words[0] == "END" and state == "port":
            state = "pin"
        elif words[0] == "END" and state == "obs":
            state = None
        elif words[0] == "END" and state == "pin" and words[1:] == [pin]:
            state = None
        elif words[0] == "LAYER" and state in {"port", "obs"}:
            layer = words[1]
        elif words[0] == "RECT" and state in {"port", "obs"}:
            values = [w for w in words[1:] if w != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) != 4:
                raise Unparsed(f"{path}:{number}: {raw.strip()}")
            box = tuple(float(v) for v in values)
            target = pins.setdefault(pin, {}) if state == "port" else obstructions
            target.setdefault(layer, []).append(box)
        elif state in {"port", "obs"}:
            raise Unparsed(f"{path}:{number}: {raw.strip()}")
    raise Unparsed(f"{path}: no MACRO {name}")


def def_statements(path):
    section = None
    text = []
    for raw in open(path):
        line = raw.strip()
        words = line.split()
        if section is None:
            if words[:1] == ["UNITS"]:
                yield "UNITS", line
            elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        text.append(line)
        if line.endswith(";"):
            yield section, " ".join(text)
            text = []


def tokens_of(statement):
    return re.findall(r"\(|\)|;|[^\s()]+", statement)


def route_shapes(tokens, start, special, scale):
    # one route element: layer, width for special wires, options, then points, vias and patches
    layer = tokens[start]
    index = start + 1
    width = 0.0
    if special:
        width = float(tokens[index]) / scale
        index += 1
    while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in {"SHAPE", "STYLE", "MASK"}:
        index += 3
    shapes = []
    last = None
    points = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise Unparsed(" ".join(tokens[index:close + 1]))
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            if last is not None:
                half = width / 2
                shapes.append((layer, min(x, last[0]) - half * (x == last[0]), min(y, last[1]) - half * (y == last[1]),
                               max(x, last[0]) + half * (x == last[0]), max(y, last[1]) + half * (y == last[1])))
            points += 1
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise Unparsed(" ".join(tokens[index:index + 7]))
            dx1, dy1, dx2, dy2 = (float(v) / scale for v in tokens[index + 2:index + 6])
            shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        elif token == "MASK":
            index += 2
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            last = None
            index = close + 1
        elif token in {"NEW", "+", ";"}:
            if points == 1:
                shapes.append((layer,) + last + last)
            return shapes, index
        else:
            index += 1
    raise Unparsed("route without end")


def def_shapes(path):
    scale = None
    shapes = []
    for section, statement in def_statements(path):
        if section == "UNITS":
            scale = float(statement.split()[3])
            continue
        if scale is None:
            raise Unparsed(f"{path}: no UNITS before the nets")
        special = section == "SPECIALNETS"
        tokens = tokens_of(statement)
        if tokens[0] != "-":
            raise Unparsed(statement[:80])
        net = tokens[1]
        index = 2
        while tokens[index] != ";":
            token = tokens[index]
            if token == "(":
                index = tokens.index(")", index) + 1
            elif token == "+" and tokens[index + 1] in ROUTE_STARTS or token == "NEW":
                start = index + (2 if token == "+" else 1)
                found, index = route_shapes(tokens, start, special, scale)
                shapes.extend((net, special) + shape for shape in found)
            elif token == "+" and tokens[index + 1] == "RECT" and special:
                layer = tokens[index + 2]
                values = [float(v) / scale for v in tokens[index + 3:index + 11] if v not in "()"]
                shapes.append((net, special, layer, min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3])))
                index += 11
            elif token == "+" and tokens[index + 1] in SKIPPED_KEYWORDS:
                index += 2 + SKIPPED_KEYWORDS[tokens[index + 1]]
            else:
                raise Unparsed(f"{net}: {' '.join(tokens[index:index + 6])}")
    if scale is None:
        raise Unparsed(f"{path}: no UNITS")
    return shapes


def inside(shape, boxes):
    x1, y1, x2, y2 = shape
    return any(x1 >= b[0] - TOLERANCE and y1 >= b[1] - TOLERANCE and x2 <= b[2] + TOLERANCE and y2 <= b[3] + TOLERANCE
               for b in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", default="frc")
    args = parser.parse_args()

    try:
        size, pins, obstructions = lef_macro(args.lef, args.macro)
        shapes = def_shapes(args.layout)
    except (Unparsed, ValueError, IndexError, OSError) as error:
        print(f"CHECK lef_layers FAIL unparsed input: {error}")
        return 1
    if not shapes:
        print("CHECK lef_layers FAIL no routed shapes in the layout")
        return 1

    layers = {}
    for net, special, layer, *box in shapes:
        entry = layers.setdefault(layer, {"shapes": 0, "nets": set(), "bare": 0, "example": None})
        entry["shapes"] += 1
        entry["nets"].add(net)
        if inside(box, obstructions.get(layer, [])) or inside(box, pins.get(net, {}).get(layer, [])):
            continue
        entry["bare"] += 1
        if entry["example"] is None:
            entry["example"] = f"{net} at ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"

    bare_layers = []
    for layer in sorted(layers, key=lambda name: (len(name), name)):
        entry = layers[layer]
        cover = "obstruction" if layer in obstructions else "pins only"
        line = f"{layer}: {entry['shapes']} shapes of {len(entry['nets'])} nets, {cover}"
        if entry["bare"]:
            line += f", {entry['bare']} uncovered, first {entry['example']}"
            bare_layers.append(layer)
        print(line)
    drawn = " ".join(sorted(layers, key=lambda name: (len(name), name)))
    if bare_layers:
        print(f"CHECK lef_layers FAIL metal outside the abstract's obstructions and pins on {' '.join(bare_layers)}")
        return 1
    print(f"CHECK lef_layers PASS every shape on {drawn} covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
