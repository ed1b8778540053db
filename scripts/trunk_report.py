#!/usr/bin/env python3
"""Clock trunk report of a routed DEF.

A trunk net is a clock net (USE CLOCK) that feeds at least one cell whose
output is another clock net, or a hardened partition (named by --partition)
whose own tree goes on inside, so every net from the root to the last buffer
level counts and the leaf nets into registers and SRAMs do not. Each wire segment of
a trunk net must lie on an allowed layer at double the layer's default width
and its net must carry a rule with double the default spacing. On the
allowed layers each segment, via pad and patch must also stand that far from
the metal of every other net.

Where a trunk lands on a partition's pin, it is measured against two views of
the partition. Its abstract is what the top was routed against: the
obstructions and the other pins count as metal, the pin itself does not. The
partition's routed DEF (--partition-def) gives the metal that the GDS merge
places there: wires, vias, supply straps, pins and the views of the
partition's own cells, placed with the instance's origin and orientation and
the abstract's outline, as the merge places the partition's layout. The
routed DEF is read rather than the partition's GDS because only the DEF
names the net of each shape, and the partition's net on the landing pin is
the trunk's own net. On Metal4 and Metal5 the GDS holds the same shapes,
since the merge streams this DEF and its cells' layouts add metal on those
layers only inside the SRAMs, which their views cover. Every partition needs
its routed DEF.
"""

import argparse
import math
import re
import sys
from collections import defaultdict


class ReportError(Exception):
    pass


# placed corner of a shape in a cell of the given width and height
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def place(box, orientation, origin, size=(0, 0)):
    if orientation not in ORIENTATIONS:
        raise ReportError(f"orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(box[0], box[1], *size)
    x2, y2 = turn(box[2], box[3], *size)
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2), origin[0] + max(x1, x2), origin[1] + max(y1, y2))


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def lef_geometry(body, where, scale):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0].upper() in ("CLASS", "WIDTH", "RESISTANCE"):
            continue
        keyword = words[0].upper()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and layer is not None:
            numbers = words[3:] if words[1].upper() == "MASK" else words[1:]
            if len(numbers) != 4:
                raise ReportError(f"{where}: cannot read {statement.strip()}")
            x1, y1, x2, y2 = (round(float(number) * scale) for number in numbers)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise ReportError(f"{where}: cannot read {statement.strip()}")
    return shapes


def read_lef(paths, scale):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#.*", "", handle.read())
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
            min_spacing = float(spacing.group(1)) if spacing else float(table.group(1)) if table else None
            if width is None or min_spacing is None:
                raise ReportError(f"{path}: layer {name} has no width or spacing")
            layers[name] = (float(width.group(1)), min_spacing)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            vias[match.group(1)] = lef_geometry(match.group(2), f"{path}: via {match.group(1)}", scale)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
            foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
            macro = {
                "size": tuple(round(float(value) * scale) for value in size.groups()) if size else (0, 0),
                "origin": tuple(round(float(value) * scale) for value in origin.groups()) if origin else (0, 0),
                "foreign": tuple(round(float(value) * scale) for value in foreign.groups()) if foreign else (0, 0),
                "directions": {},
                "pins": [],
                "obstructions": [],
            }
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    macro["directions"][pin.group(1)] = direction.group(1).upper()
                for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.M | re.S):
                    for layer, box in lef_geometry(port.group(1), f"{path}: {name} pin {pin.group(1)}", scale):
                        macro["pins"].append((pin.group(1), layer, box))
            for obstruction in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
                macro["obstructions"] += lef_geometry(obstruction.group(1), f"{path}: {name} obstruction", scale)
            macros[name] = macro
    return layers, vias, macros


def statements(section):
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()
        elif chunk:
            raise ReportError(f"cannot read {chunk[:60]}")


def number(word):
    if not re.fullmatch(r"-?\d+", word):
        raise ReportError(f"{word} is not a whole number")
    return int(word)


def read_point(words, index, last):
    if words[index] != "(":
        raise ReportError(f"{words[index]} where a point belongs")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise ReportError(f"point {' '.join(values)}")
    x = last[0] if values[0] == "*" else number(values[0])
    y = last[1] if values[1] == "*" else number(values[1])
    extension = number(values[2]) if len(values) == 3 else None
    return (x, y), extension, close + 1


def generated_via(words, name):
    settings = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise ReportError(f"via {name}: cannot read {words[index]}")
        keyword = words[index + 1]
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4}.get(keyword)
        if count is None:
            raise ReportError(f"via {name}: cannot read + {keyword}")
        settings[keyword] = words[index + 2:index + 2 + count]
        index += 2 + count
    bottom, cut, top = settings["LAYERS"]
    cut_width, cut_height = map(number, settings["CUTSIZE"])
    space_x, space_y = map(number, settings["CUTSPACING"])
    rows, columns = map(number, settings.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = map(number, settings["ENCLOSURE"])
    origin_x, origin_y = map(number, settings.get("ORIGIN", ["0", "0"]))
    offsets = list(map(number, settings.get("OFFSET", ["0", "0", "0", "0"])))
    half_x = (columns * cut_width + (columns - 1) * space_x) // 2
    half_y = (rows * cut_height + (rows - 1) * space_y) // 2
    shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
    for layer, enclose_x, enclose_y, offset_x, offset_y in ((bottom, bottom_x, bottom_y, *offsets[:2]),
                                                            (top, top_x, top_y, *offsets[2:])):
        shapes.append((layer, (origin_x + offset_x - half_x - enclose_x, origin_y + offset_y - half_y - enclose_y,
                               origin_x + offset_x + half_x + enclose_x, origin_y + offset_y + half_y + enclose_y)))
    return shapes


def read_vias(section):
    vias = {}
    for words in statements(section):
        name = words[0]
        if words[1:3] == ["+", "VIARULE"]:
            vias[name] = generated_via(words[1:], name)
            continue
        shapes = []
        index = 1
        while index < len(words):
            if words[index:index + 2] != ["+", "RECT"]:
                raise ReportError(f"via {name}: cannot read {' '.join(words[index:index + 2])}")
            layer = words[index + 2]
            index += 3
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            (x1, y1), _, index = read_point(words, index, (0, 0))
            (x2, y2), _, index = read_point(words, index, (0, 0))
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        vias[name] = shapes
    return vias


def read_components(section):
    components = {}
    for words in statements(section):
        component = {"master": words[1], "origin": None, "orientation": "N"}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ReportError(f"component {words[0]}: cannot read {words[index]}")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                component["origin"], _, index = read_point(words, index + 2, (0, 0))
                component["orientation"] = words[index]
                index += 1
            elif keyword in ("SOURCE", "WEIGHT", "REGION"):
                index += 3
            elif keyword == "UNPLACED":
                index += 2
            elif keyword == "HALO":
                index += 7 if words[index + 2] == "SOFT" else 6
            else:
                raise ReportError(f"component {words[0]}: cannot read + {keyword}")
        components[words[0]] = component
    return components


def read_pins(section):
    pins = []
    for words in statements(section):
        net = None
        pending = []
        index = 1
        while index < len(words):
            if words[index] != "+":
                raise ReportError(f"pin {words[0]}: cannot read {words[index]}")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword == "NET":
                    net = words[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                (x1, y1), _, index = read_point(words, index, (0, 0))
                (x2, y2), _, index = read_point(words, index, (0, 0))
                pending.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin, _, index = read_point(words, index + 2, (0, 0))
                orientation = words[index]
                index += 1
                pins += [(words[0], net, layer, place(box, orientation, origin)) for layer, box in pending]
                pending = []
            else:
                raise ReportError(f"pin {words[0]}: cannot read + {keyword}")
        if pending:
            raise ReportError(f"pin {words[0]} is not placed")
    return pins


def read_wiring(words, index, name, vias, special, routing):
    """Routed shapes of one net from ROUTED up to its next keyword: segments as layer, width,
    start, end and the two extensions, and shapes of vias and patches as layer, box and kind."""
    segments = []
    shapes = []
    layer = None
    width = None
    point = None
    while index < len(words) and not (words[index] == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK")):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            index += 2
            width = None
            point = None
            if special:
                width = number(words[index])
                index += 1
            elif words[index] == "TAPER":
                width = "taper"
                index += 1
            elif words[index] == "TAPERRULE":
                width = "taper"
                index += 2
        elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word in ("MASK", "STYLE"):
            index += 2
        elif word == "(":
            if layer is None:
                raise ReportError(f"net {name}: point before a layer")
            last = point[0] if point else (0, 0)
            new, extension, index = read_point(words, index, last)
            if point is not None and new != point[0]:
                segments.append((layer, width, point[0], new, point[1], extension))
            point = (new, extension)
        elif word == "RECT":
            if point is None:
                raise ReportError(f"net {name}: patch before a point")
            close = words.index(")", index)
            x1, y1, x2, y2 = map(number, words[index + 2:close])
            x, y = point[0]
            shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)), "patch"))
            index = close + 1
        elif word == "VIRTUAL":
            new, _, index = read_point(words, index + 1, point[0] if point else (0, 0))
            point = (new, None)
        elif word in vias:
            if point is None:
                raise ReportError(f"net {name}: via {word} before a point")
            index += 1
            orientation = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            origins = [point[0]]
            if index < len(words) and words[index] == "DO":
                columns, rows, step_x, step_y = (number(words[index + offset]) for offset in (1, 3, 5, 6))
                origins = [(point[0][0] + column * step_x, point[0][1] + row * step_y)
                           for column in range(columns) for row in range(rows)]
                index += 7
            metals = []
            for origin in origins:
                for via_layer, box in vias[word]:
                    shapes.append((via_layer, place(box, orientation, origin), "via pad"))
                    if via_layer in routing and via_layer not in metals:
                        metals.append(via_layer)
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
                width = None
            elif not special:
                raise ReportError(f"net {name}: via {word} does not land on {layer}")
        else:
            raise ReportError(f"net {name}: cannot read {word}")
    return segments, shapes, index


def read_def(path, lef_vias, widths):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""

    vias = dict(lef_vias)
    vias.update(read_vias(section("VIAS")))

    rules = {}
    for words in statements(section("NONDEFAULTRULES")):
        layer_rules = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                name = words[index + 1]
                values = dict(zip(words[index + 2:index + 8:2], words[index + 3:index + 9:2]))
                layer_rules[name] = (float(values.get("WIDTH", 0)) / scale, float(values.get("SPACING", 0)) / scale)
        rules[words[0]] = layer_rules

    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design = {
        "name": name.group(1) if name else None,
        "scale": scale,
        "rules": rules,
        "components": read_components(section("COMPONENTS")),
        "pins": read_pins(section("PINS")),
        "special": [],
        "nets": {},
    }

    for words in statements(section("SPECIALNETS")):
        index = 1
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] != "+":
                raise ReportError(f"special net {words[0]}: cannot read {words[index]}")
            keyword = words[index + 1]
            if keyword in ("USE", "SOURCE", "VOLTAGE", "WEIGHT"):
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                segments, shapes, index = read_wiring(words, index + 1, words[0], vias, True, widths)
                for layer, width, start, end, start_extension, end_extension in segments:
                    box = segment_box(start, end, width / 2, start_extension or 0, end_extension or 0)
                    design["special"].append((words[0], layer, box))
                design["special"] += [(words[0], layer, box) for layer, box, _ in shapes]
            elif keyword == "RECT":
                layer = words[index + 2]
                (x1, y1), _, index = read_point(words, index + 3, (0, 0))
                (x2, y2), _, index = read_point(words, index, (0, 0))
                design["special"].append((words[0], layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise ReportError(f"special net {words[0]}: cannot read + {keyword}")

    for words in statements(section("NETS")):
        net = {"pins": [], "use": None, "rule": None, "segments": [], "shapes": []}
        index = 1
        while index < len(words) and words[index] == "(":
            net["pins"].append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] != "+":
                raise ReportError(f"net {words[0]}: cannot read {words[index]}")
            keyword = words[index + 1]
            if keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                if keyword == "USE":
                    net["use"] = words[index + 2]
                elif keyword == "NONDEFAULTRULE":
                    net["rule"] = words[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                segments, shapes, index = read_wiring(words, index + 1, words[0], vias, False, widths)
                rule = rules.get(net["rule"], {})
                for layer, width, start, end, start_extension, end_extension in segments:
                    if width is None and rule.get(layer, (0, 0))[0]:
                        width = round(rule[layer][0] * scale)
                    elif layer in widths:
                        width = widths[layer]
                    else:
                        raise ReportError(f"net {words[0]}: no width on {layer}")
                    net["segments"].append((layer, width, start, end, start_extension, end_extension))
                net["shapes"] += shapes
            else:
                raise ReportError(f"net {words[0]}: cannot read + {keyword}")
        design["nets"][words[0]] = net
    return design


def segment_box(start, end, half, start_extension, end_extension):
    if start > end:
        start, end = end, start
        start_extension, end_extension = end_extension, start_extension
    if start[1] == end[1]:
        return (start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
    if start[0] == end[0]:
        return (start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)
    raise ReportError(f"diagonal segment from {start} to {end}")


def trunk_nets(components, nets, macros, partitions=()):
    def direction(inst, pin):
        master = components[inst]["master"] if inst in components else ""
        return macros.get(master, {}).get("directions", {}).get(pin)

    clock_nets = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    drives = defaultdict(set)
    for name in clock_nets:
        for inst, pin in nets[name]["pins"]:
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                drives[inst].add(name)
    def block(inst):
        return inst in components and components[inst]["master"] in partitions

    trunks = []
    for name in sorted(clock_nets):
        for inst, pin in nets[name]["pins"]:
            if inst != "PIN" and direction(inst, pin) == "INPUT" and (drives[inst] - {name} or block(inst)):
                trunks.append(name)
                break
    return clock_nets, trunks


def macro_shape(macro, component, box):
    shifted = (box[0] + macro["origin"][0], box[1] + macro["origin"][1],
               box[2] + macro["origin"][0], box[3] + macro["origin"][1])
    return place(shifted, component["orientation"], component["origin"], macro["size"])


def other_metal(design, macros, layers, routed):
    """Metal on the given layers as kind, owner (None where unknown), the set of the
    design's nets it belongs to, layer, box, and for a cell's shapes the instance and the
    view they come from. A partition with a routed view gives its abstract and its routed
    metal, and each of its nets on a pin belongs to the design's net on that pin."""
    for name, net in design["nets"].items():
        for layer, width, start, end, start_extension, end_extension in net["segments"]:
            if layer in layers:
                half = width / 2
                box = segment_box(start, end, half, half if start_extension is None else start_extension,
                                  half if end_extension is None else end_extension)
                yield "wire", name, {name}, layer, box, None, None
        for layer, box, kind in net["shapes"]:
            if layer in layers:
                yield kind, name, {name}, layer, box, None, None
    for name, layer, box in design["special"]:
        if layer in layers:
            yield "special", name, {name}, layer, box, None, None
    for _, name, layer, box in design["pins"]:
        if layer in layers:
            yield "pin", name, {name}, layer, box, None, None

    connected = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            connected[(inst, pin)] = name
    for inst, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise ReportError(f"component {inst}: no LEF view of {component['master']}")
        if component["origin"] is None:
            continue
        for pin, layer, box in macro["pins"]:
            if layer in layers:
                net = connected.get((inst, pin))
                yield "cell pin", net, {net}, layer, macro_shape(macro, component, box), inst, "abstract"
        for layer, box in macro["obstructions"]:
            if layer in layers:
                yield "obstruction", None, set(), layer, macro_shape(macro, component, box), inst, "abstract"

        partition = routed.get(component["master"])
        if partition is None:
            continue
        ties = defaultdict(set)
        for pin, net, _, _ in partition["design"]["pins"]:
            if (inst, pin) in connected:
                ties[net].add(connected[(inst, pin)])
        for kind, net, layer, box in partition["metal"]:
            yield kind, net, ties.get(net, set()), layer, macro_shape(macro, component, box), inst, "routed"


def routed_metal(design, macros, layers):
    """Metal of a partition's routed DEF on the given layers as kind, net, layer and box."""
    return [(kind, owner, layer, box) for kind, owner, _, layer, box, _, _ in other_metal(design, macros, layers, {})]


def measure_spacing(design, macros, routed, boxes, reach, layers):
    """Nearest metal of another net to each trunk shape within reach, as distance and a
    description, the same from each view of each block alone, with the numbers of that
    view's shapes within reach, and the count of shapes compared by kind."""
    bucket = max(reach * 20, 1)
    grid = defaultdict(list)
    for key, (name, layer, box) in boxes.items():
        for x in range(int((box[0] - reach) // bucket), int((box[2] + reach) // bucket) + 1):
            for y in range(int((box[1] - reach) // bucket), int((box[3] + reach) // bucket) + 1):
                grid[(layer, x, y)].append(key)

    nearest = {}
    from_block = {}
    counts = defaultdict(int)
    for index, (kind, owner, nets, layer, box, inst, view) in enumerate(other_metal(design, macros, layers, routed)):
        counts["routed" if view == "routed" else kind] += 1
        for key in near(grid, layer, box, bucket):
            name, _, trunk_box = boxes[key]
            if name in nets:
                continue
            gap = distance(box, trunk_box)
            if gap >= reach:
                continue
            corners = " ".join(f"{value / design['scale']:.3f}" for value in box)
            if view == "routed":
                label = f"{owner} of {inst}" if owner else f"of {inst}"
            else:
                label = owner if owner else f"of {inst}" if inst else "of no net"
            found = (gap, f"{kind} {label} {corners}")
            if key not in nearest or gap < nearest[key][0]:
                nearest[key] = found
            if inst is not None:
                shapes, closest = from_block.get((key, inst, view), (set(), found))
                from_block[(key, inst, view)] = (shapes | {index}, min(closest, found))
    return nearest, from_block, counts


def near(grid, layer, box, bucket):
    found = set()
    for x in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
        for y in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
            found.update(grid.get((layer, x, y), ()))
    return found


def landings(design, macros, routed, trunks, boxes, layers):
    """Each trunk's join to a partition pin as net, instance, pin, and for each view of the
    partition the pin's shapes as placed on the given layers and the keys of the trunk
    shapes that touch them."""
    found = []
    for name in trunks:
        for inst, pin in design["nets"][name]["pins"]:
            component = design["components"].get(inst)
            if component is None or component["master"] not in routed:
                continue
            macro = macros[component["master"]]
            views = {
                "abstract": [(layer, box) for pin_name, layer, box in macro["pins"] if pin_name == pin],
                "routed": [(layer, box) for pin_name, _, layer, box in routed[component["master"]]["design"]["pins"]
                           if pin_name == pin],
            }
            for view, shapes in views.items():
                pin_boxes = [(layer, macro_shape(macro, component, box)) for layer, box in shapes if layer in layers]
                touching = [key for key, (net, layer, box) in boxes.items()
                            if net == name and any(layer == pin_layer and distance(box, pin_box) == 0
                                                   for pin_layer, pin_box in pin_boxes)]
                found.append((name, view, inst, pin, pin_boxes, touching))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--layers", default="Metal4,Metal5")
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--partition-def", action="append", default=[], help="routed DEF of a hardened partition")
    args = parser.parse_args()
    allowed = args.layers.split(",")

    try:
        with open(args.def_file) as handle:
            units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", handle.read(4096))
        scale = int(units.group(1)) if units else 1000
        layers, lef_vias, macros = read_lef(args.lef, scale)
        widths = {name: round(width * scale) for name, (width, _) in layers.items()}
        design = read_def(args.def_file, lef_vias, widths)
        nets = design["nets"]
        rules = design["rules"]
        clock_nets, trunks = trunk_nets(design["components"], nets, macros, args.partition)
        missing = [name for name in args.partition if name not in macros]
        if missing:
            raise ReportError(f"no LEF view of partition {', '.join(missing)}")

        # routed partitions, in the abstract's frame as the GDS merge places them
        routed = {}
        for path in args.partition_def:
            partition = read_def(path, lef_vias, widths)
            master = partition["name"]
            if master not in args.partition:
                raise ReportError(f"{path}: design {master} is not a partition named by --partition")
            if partition["scale"] != design["scale"]:
                raise ReportError(f"{path}: {partition['scale']:.0f} units a micron, the top has {design['scale']:.0f}")
            if macros[master]["origin"] != (0, 0) or macros[master]["foreign"] != (0, 0):
                raise ReportError(f"abstract of {master} moves its origin or its layout, which is not placed here")
            routed[master] = {"design": partition, "metal": routed_metal(partition, macros, allowed)}
        missing = [name for name in args.partition if name not in routed]
        if missing:
            raise ReportError(f"no routed DEF of partition {', '.join(missing)}")

        # each segment with its drawn width, each via pad and patch on an allowed layer, and
        # the box of every such shape on an allowed layer
        rows = []
        boxes = {}
        spacings = []
        for name in trunks:
            rule = rules.get(nets[name]["rule"], {}) if nets[name]["rule"] else {}
            shapes = [("wire", *segment) for segment in nets[name]["segments"]]
            shapes += [(kind, layer, box) for layer, box, kind in nets[name]["shapes"] if layer in allowed]
            for kind, layer, *geometry in shapes:
                rule_spacing = rule.get(layer, (0, 0))[1]
                spacing = rule_spacing if rule_spacing else layers[layer][1]
                key = len(rows)
                if kind == "wire":
                    width, start, end, start_extension, end_extension = geometry
                    rows.append((name, kind, layer, (abs(end[0] - start[0]) + abs(end[1] - start[1])) / scale,
                                 width / scale, spacing))
                    if layer not in allowed:
                        continue
                    half = width / 2
                    box = segment_box(start, end, half, half if start_extension is None else start_extension,
                                      half if end_extension is None else end_extension)
                else:
                    box = geometry[0]
                    sides = sorted((box[2] - box[0], box[3] - box[1]))
                    rows.append((name, kind, layer, sides[1] / scale, sides[0] / scale, spacing))
                boxes[key] = (name, layer, box)
                spacings.append(spacing or 0)
        reach = round(2 * max(spacings, default=0) * scale)
        nearest, from_block, counts = measure_spacing(design, macros, routed, boxes, reach, allowed)
        joins = landings(design, macros, routed, trunks, boxes, allowed)
    except (OSError, ReportError, ValueError, IndexError, KeyError) as error:
        print(f"trunk report: cannot read the design: {error}")
        return 2
    if not trunks:
        print(f"trunk report: no trunk net among {len(clock_nets)} clock nets")
        return 2

    # segments, via pads and patches
    violations = defaultdict(int)
    print(f"{'net':40} {'shape':8} {'layer':8} {'length_um':>10} {'width_um':>9} {'spacing_um':>10} "
          f"{'clearance_um':>12}  status")
    for name in trunks:
        if not nets[name]["segments"]:
            print(f"{name:40} {'wire':8} {'-':8} {0:10.2f} {'-':>9} {'-':>10} {'-':>12}  unrouted")
            violations["wire"] += 1
    for key, (name, kind, layer, length, width, spacing) in enumerate(rows):
        default_width, default_spacing = layers.get(layer, (None, None))
        problems = []
        if layer not in allowed:
            problems.append("layer")
        if kind == "wire" and (default_width is None or width < args.factor * default_width - 1e-6):
            problems.append("width")
        if default_spacing is None or spacing is None or spacing < args.factor * default_spacing - 1e-6:
            problems.append("spacing")
        clearance = "-"
        culprit = ""
        if key in nearest:
            gap, culprit = nearest[key]
            clearance = f"{gap / scale:.3f}"
            if gap < spacing * scale - 1e-6 and "spacing" not in problems:
                problems.append("spacing")
        status = "ok" if not problems else "VIOLATION " + ",".join(problems)
        if "spacing" in problems and culprit:
            status += f" ({culprit})"
        violations[kind] += bool(problems)
        print(f"{name:40} {kind:8} {layer:8} {length:10.2f} {width or 0:9.3f} {spacing or 0:10.3f} {clearance:>12}  "
              f"{status}")

    # Each landing is measured against one view of the partition at a time. A join with no
    # trunk metal on the pin cannot be measured, so it fails.
    if joins:
        print()
        print(f"{'landing net':40} {'view':8} {'partition pin':24} {'layer':8} {'shapes':>6} {'spacing_um':>10} "
              f"{'clearance_um':>12}  status")
    failed = set()
    for name, view, inst, pin, pin_boxes, touching in joins:
        where = f"{inst}/{pin}"
        if not pin_boxes or not touching:
            reason = "no pin shape on " + " or ".join(allowed) if not pin_boxes else "no trunk metal on the pin"
            print(f"{name:40} {view:8} {where:24} {'-':8} {0:6} {'-':>10} {'-':>12}  VIOLATION {reason}")
            failed.add((name, inst, pin))
            continue
        measured = [(from_block[(key, inst, view)], key) for key in touching if (key, inst, view) in from_block]
        spacing = min(rows[key][5] for key in touching)
        pin_layers = ",".join(sorted({boxes[key][1] for key in touching}))
        shapes = len(set().union(*(numbers for (numbers, _), _ in measured)))
        clearance = "-"
        status = "ok"
        if measured:
            (_, (gap, culprit)), key = min(measured, key=lambda item: item[0][1])
            clearance = f"{gap / scale:.3f}"
            if gap < rows[key][5] * scale - 1e-6:
                status = f"VIOLATION spacing ({culprit})"
                failed.add((name, inst, pin))
        print(f"{name:40} {view:8} {where:24} {pin_layers:8} {shapes:6} {spacing:10.3f} {clearance:>12}  {status}")
    landing_violations = len(failed)
    landing_count = len({(name, inst, pin) for name, _, inst, pin, _, _ in joins})

    total = sum(violations.values()) + landing_violations
    print(f"trunk nets {len(trunks)}, violations {total}: segments {violations['wire']}, "
          f"via pads {violations['via pad']}, patches {violations['patch']}, "
          f"partition landings {landing_violations} of {landing_count}; spacing of {len(boxes)} shapes on "
          f"{', '.join(allowed)} measured to the metal of other nets among {counts['wire']} wires, "
          f"{counts['via pad']} via pads, {counts['patch']} patches, {counts['special']} special wires and vias, "
          f"{counts['pin']} pins, {counts['cell pin']} cell pins and {counts['obstruction']} obstructions "
          f"on those layers, and {counts['routed']} shapes of routed partitions")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
