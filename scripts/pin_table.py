#!/usr/bin/env python3
"""Writes the outline, keep-out, signal pins and supply pins of a routed DEF as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGE_ORDER = ["west", "north", "east", "south"]


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def numbers(words, start, count):
    values = [word for word in words[start:] if word not in ("(", ")")][:count]
    return [int(value) for value in values]


def read_pins(text):
    pins = []
    for words in statements(text, "PINS"):
        if words[0] != "-":
            raise ValueError(f"unread pin statement: {' '.join(words[:6])}")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        shapes = []
        for at, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "PORT" and shapes:
                raise ValueError(f"{pin['name']}: a port without a place")
            elif word == "LAYER":
                x1, y1, x2, y2 = numbers(words, at + 2, 4)
                shapes.append((words[at + 1], x1, y1, x2, y2))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = numbers(words, at + 1, 2)
                turn = ORIENTATIONS[[w for w in words[at + 1:] if w not in ("(", ")")][2]]
                for layer, x1, y1, x2, y2 in shapes:
                    corners = [turn(x1, y1), turn(x2, y2)]
                    xs = sorted(x + cx for cx, _ in corners)
                    ys = sorted(y + cy for _, cy in corners)
                    pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
                shapes = []
        if shapes or not pin["shapes"]:
            raise ValueError(f"{pin['name']}: pin shapes without a place")
        pins.append(pin)
    return pins


def read_blockages(text):
    layers = defaultdict(set)
    for words in statements(text, "BLOCKAGES"):
        kind = words[1]
        if "RECT" not in words:
            raise ValueError(f"unread blockage: {' '.join(words)}")
        box = tuple(numbers(words, words.index("RECT") + 1, 4))
        layers[box].add(words[2] if kind == "LAYER" else kind)
    return layers


def um(value, scale):
    return f"{value / scale:,.2f}"


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0:
        return "south"
    if y2 >= height:
        return "north"
    return None


def list_table(lines, title, header, rows, widths=None):
    lines.append(f".. list-table:: {title}")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")


def signal_rows(pins, width, height, scale):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge is None:
            raise ValueError(f"{pin['name']} does not touch the outline")
        layer, x1, y1, x2, y2 = shape
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        size = f"{um(x2 - x1, scale)} x {um(y2 - y1, scale)}"
        groups[(edge, base, pin["direction"].lower(), layer, size)].append((bit, along))

    rows = []
    for (edge, base, direction, layer, size), members in groups.items():
        axis = "y" if edge in ("west", "east") else "x"
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        if members[0][0] is None:
            name = base
            place = f"{axis} {um(members[0][1], scale)}"
        else:
            bits = [bit for bit, _ in members]
            name = f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
            if bits != list(range(bits[0], bits[-1] + 1)):
                name = f"{base}[{','.join(str(bit) for bit in bits)}]"
            place = f"{axis} {um(members[0][1], scale)}"
            if len(members) > 1:
                steps = sorted({round(abs(b[1] - a[1])) for a, b in zip(members, members[1:])})
                spacing = f"pitch {um(steps[0], scale)}" if len(steps) == 1 else \
                    f"spacing {um(steps[0], scale)} to {um(steps[-1], scale)}"
                place = f"{axis} {um(members[0][1], scale)} (bit {bits[0]}) to {um(members[-1][1], scale)} " \
                        f"(bit {bits[-1]}), {spacing}"
        low = min(along for _, along in members)
        rows.append((EDGE_ORDER.index(edge), low, [edge, f"``{name}``", direction, layer, size, place]))
    if not rows:
        raise ValueError("no signal pins")
    return [row for _, _, row in sorted(rows, key=lambda row: (row[0], row[1]))]


def supply_rows(pins, scale):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = defaultdict(list)
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            horizontal = x2 - x1 > y2 - y1
            extent = (x1, x2) if horizontal else (y1, y2)
            centre = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            width = y2 - y1 if horizontal else x2 - x1
            groups[(layer, horizontal, extent, width)].append(centre)

        # full-length stripes first, then the shorter ones
        order = sorted(groups, key=lambda key: (key[0], -(key[2][1] - key[2][0]), key[2]))
        for layer, horizontal, extent, width in order:
            centres = sorted(groups[(layer, horizontal, extent, width)])
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            pitch = "" if not steps else um(steps[0], scale) if len(steps) == 1 else \
                f"{um(steps[0], scale)} to {um(steps[-1], scale)}"
            along, across = ("y", "x") if horizontal else ("x", "y")
            place = f"{along} {um(centres[0], scale)}" if len(centres) == 1 else \
                f"{along} {um(centres[0], scale)} to {um(centres[-1], scale)}"
            rows.append([f"``{pin['name']}``", layer, "horizontal" if horizontal else "vertical", str(len(centres)),
                         um(width, scale), pitch, place, f"{across} {um(extent[0], scale)} to {um(extent[1], scale)}"])
    if not rows:
        raise ValueError("no supply pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="the run whose database this is, as the table names it")
    parser.add_argument("--keepout-layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        design = re.search(r"^DESIGN (\S+) ;", text, re.MULTILINE).group(1)
        scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
        die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text,
                                                   re.MULTILINE).groups()]
        if die[0] or die[1]:
            raise ValueError("the die does not start at the origin")
        width, height = die[2], die[3]
        pins = read_pins(text)
        blockages = read_blockages(text)
        signals = signal_rows(pins, width, height, scale)
        supplies = supply_rows(pins, scale)
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"pin table: {args.def_file}: {error}")
        return 1

    # the keep-out blocks placement and every signal layer over one rectangle
    wanted = set(args.keepout_layers) | {"PLACEMENT"}
    keepouts = [box for box, layers in blockages.items() if wanted <= layers]
    if len(keepouts) != 1:
        print(f"pin table: {args.def_file}: {len(keepouts)} rectangles block placement and "
              f"{' '.join(args.keepout_layers)}, against one keep-out")
        return 1
    x1, y1, x2, y2 = keepouts[0]

    lines = [f".. generated by scripts/pin_table.py from the routed DEF of {design}; do not edit", "",
             f"Generated by ``scripts/pin_table.py`` from the routed DEF of ``{design}`` in "
             f"``{args.run}``. Positions are in um from the south-west corner of the die, at the centre of "
             "each pin shape; the LEF gives the exact shapes.", ""]
    list_table(lines, "Outline and keep-out", ["Item", "Value"], [
        ["Outline", f"{um(width, scale)} x {um(height, scale)} um ({width * height / scale ** 2 / 1e6:.2f} mm2)"],
        ["Keep-out", f"x {um(x1, scale)} to {um(x2, scale)}, y {um(y1, scale)} to {um(y2, scale)} "
                     f"({um(x2 - x1, scale)} x {um(y2 - y1, scale)} um)"],
        ["Blocked in the keep-out", f"cells, and routing on {', '.join(args.keepout_layers)}"],
    ])
    list_table(lines, "Signal pins", ["Edge", "Pins", "Dir", "Layer", "Shape (um)", "Position (um)"], signals,
               [8, 22, 6, 9, 13, 42])
    list_table(lines, "Supply pins", ["Net", "Layer", "Stripes", "Count", "Width (um)", "Pitch (um)", "Centres (um)",
                                      "Extent (um)"], supplies)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"pin table: {len(signals)} signal rows and {len(supplies)} supply rows in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
