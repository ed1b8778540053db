#!/usr/bin/env python3
"""Clock trunk report of a routed DEF.

A trunk net is a clock net (USE CLOCK) that feeds at least one cell whose
output is another clock net, so every net from the root to the last buffer
level counts and the leaf nets into registers do not. Each wire segment of
a trunk net must lie on an allowed layer at double the layer's default width
and its net must carry a rule with double the default spacing.
"""

import argparse
import re
import sys
from collections import defaultdict


class ReportError(Exception):
    pass


def read_lef(paths):
    layers = {}
    directions = defaultdict(dict)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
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
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            macro, body = match.group(1), match.group(2)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    directions[macro][pin.group(1)] = direction.group(1).upper()
    return layers, directions


def statements(section):
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""

    masters = {}
    for words in statements(section("COMPONENTS")):
        masters[words[0]] = words[1]

    rules = {}
    for words in statements(section("NONDEFAULTRULES")):
        layer_rules = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                name = words[index + 1]
                values = dict(zip(words[index + 2:index + 8:2], words[index + 3:index + 9:2]))
                layer_rules[name] = (float(values.get("WIDTH", 0)) / scale, float(values.get("SPACING", 0)) / scale)
        rules[words[0]] = layer_rules

    nets = {}
    for words in statements(section("NETS")):
        net = {"pins": [], "use": None, "rule": None, "segments": []}
        index = 1
        while index < len(words) and words[index] == "(":
            net["pins"].append((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        width = None
        point = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] == "USE":
                net["use"] = words[index + 2]
                index += 3
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
                index += 3
                continue
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                width = None
                point = None
                index += 2
                if index < len(words) and words[index] == "TAPER":
                    width = "default"
                    index += 1
                elif index < len(words) and words[index] == "TAPERRULE":
                    width = "default"
                    index += 2
                elif index < len(words) and re.fullmatch(r"\d+", words[index]):
                    width = float(words[index]) / scale
                    index += 1
                continue
            if word == "(" and layer is not None:
                x_word, y_word = words[index + 1], words[index + 2]
                close = words.index(")", index)
                x = point[0] if x_word == "*" else float(x_word) / scale
                y = point[1] if y_word == "*" else float(y_word) / scale
                if point is not None and (x, y) != point:
                    net["segments"].append((layer, width, point, (x, y)))
                point = (x, y)
                index = close + 1
                continue
            if word == "RECT" and layer is not None:
                close = words.index(")", index)
                index = close + 1
                continue
            index += 1
        nets[words[0]] = net
    return masters, rules, nets


def trunk_nets(masters, nets, directions):
    clock_nets = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    drives = defaultdict(set)
    for name in clock_nets:
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN":
                continue
            if directions.get(masters.get(inst, ""), {}).get(pin) == "OUTPUT":
                drives[inst].add(name)
    trunks = []
    for name in sorted(clock_nets):
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN":
                continue
            if directions.get(masters.get(inst, ""), {}).get(pin) == "INPUT" and drives[inst] - {name}:
                trunks.append(name)
                break
    return clock_nets, trunks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--layers", default="Metal4,Metal5")
    parser.add_argument("--factor", type=float, default=2.0)
    args = parser.parse_args()
    allowed = args.layers.split(",")

    try:
        layers, directions = read_lef(args.lef)
        masters, rules, nets = read_def(args.def_file)
    except (OSError, ReportError, ValueError, IndexError) as error:
        print(f"trunk report: cannot read the design: {error}")
        return 2
    clock_nets, trunks = trunk_nets(masters, nets, directions)
    if not trunks:
        print(f"trunk report: no trunk net among {len(clock_nets)} clock nets")
        return 2

    violations = 0
    print(f"{'net':40} {'layer':8} {'length_um':>10} {'width_um':>9} {'spacing_um':>10}  status")
    for name in trunks:
        net = nets[name]
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        if not net["segments"]:
            print(f"{name:40} {'-':8} {0:10.2f} {'-':>9} {'-':>10}  unrouted")
            violations += 1
            continue
        for layer, width, start, end in net["segments"]:
            default_width, default_spacing = layers.get(layer, (None, None))
            rule_width, rule_spacing = rule.get(layer, (None, None))
            if width == "default" or (width is None and rule_width is None):
                width = default_width
            elif width is None:
                width = rule_width
            spacing = rule_spacing if rule_spacing else default_spacing
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            problems = []
            if layer not in allowed:
                problems.append("layer")
            if default_width is None or width is None or width < args.factor * default_width - 1e-6:
                problems.append("width")
            if default_spacing is None or spacing is None or spacing < args.factor * default_spacing - 1e-6:
                problems.append("spacing")
            status = "ok" if not problems else "VIOLATION " + ",".join(problems)
            violations += bool(problems)
            print(f"{name:40} {layer:8} {length:10.2f} {width or 0:9.3f} {spacing or 0:10.3f}  {status}")
    print(f"trunk nets {len(trunks)}, segments with violations {violations}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
