#!/usr/bin/env python3
"""Checks that the copies of each triplicated register bit take their D input from logic of
their own, and measures how far apart the copies are placed.

The fan-in of each copy's D pin is traced back through combinational cells and stops at
register and latch outputs, macro and partition outputs, tie cells, constants and top-level
input ports. A scan flop's SCD and SCE pins are not traced, since they only act in scan shift.
A cell found in the cones of two copies of one bit is shared, and fails the check, with one
exception: a buffer or inverter whose input leads, through single-input cells alone, to one
register, macro or partition output or input port is that source's wiring. An upset there
equals an upset of the source for the loads behind it. Every copy reads an outside source by
design, and an upset of one copy's register is outvoted by the other two, so such cells are
listed as shared repeaters and do not fail the check."""

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from itertools import combinations

from liberty_models import parse_liberty
from scan_shift import Parser

DEFAULT_GROUP = "collector=u_collector0/,u_collector1/,u_collector2/"
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
LISTED = 5


class CellView:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.directions = {}
        self.functions = {}
        for pin in group.find("pin"):
            for name in pin.arguments:
                self.directions[name] = pin.attributes.get("direction", "")
                self.functions[name] = pin.attributes.get("function")
        for bus in group.find("bus"):
            inner = bus.find("pin")
            direction = bus.attributes.get("direction") or (inner[0].attributes.get("direction") if inner else "")
            self.directions[bus.arguments[0]] = direction
            self.functions[bus.arguments[0]] = None
        self.inputs = [name for name, direction in self.directions.items() if direction == "input"]
        self.outputs = [name for name, direction in self.directions.items() if direction in ("output", "inout")]
        state = group.find("ff") or group.find("latch") or group.find("statetable") or group.find("memory")
        self.sequential = bool(state)
        self.tie = not self.inputs and bool(self.outputs)
        # a black box (macro or hardened partition) gives no function for its outputs
        self.opaque = any(self.functions[name] is None for name in self.outputs)

    @property
    def source(self):
        return self.sequential or self.tie or self.opaque

    @property
    def repeater(self):
        return not self.source and len(self.inputs) == 1 and len(self.outputs) == 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            library = parse_liberty(path)
        except (ValueError, IndexError) as error:
            fail(f"cannot read {path}: {error}")
        for top in library.groups:
            for group in top.find("cell"):
                cells.setdefault(group.arguments[0], CellView(group))
    return cells


def fail(message):
    print(f"TRIPLICATE CHECK FAIL: {message}")
    sys.exit(2)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top, cells):
        with open(path) as source:
            try:
                modules = Parser(source.read()).modules()
            except (ValueError, IndexError, KeyError) as error:
                fail(f"cannot read {path}: {error}")
        if top is None:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                fail(f"{path}: name the top among {', '.join(sorted(roots))}")
            top = roots[0]
        if top not in modules:
            fail(f"{path}: no module {top}")
        self.cells = cells
        self.modules = modules
        self.masters = {}
        self.inputs = defaultdict(list)
        self.driver = {}
        self.alias = {}
        self.missing = set()
        module = modules[top]
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.driver[bit] = ("port", plain(bit))
        self.add(module, "")
        if self.missing:
            fail(f"no Liberty for {', '.join(sorted(self.missing))}")

    def add(self, module, prefix):
        def net(bit):
            return bit if not prefix or bit in ("const0", "const1") else prefix + plain(bit)

        for target, source in module.assigns:
            self.alias[net(target)] = net(source)
        for master, instance, connections in module.instances:
            instance = prefix + plain(instance)
            if master in self.modules:
                self.add_child(self.modules[master], instance, connections, net)
                continue
            if not connections:
                continue
            if master not in self.cells:
                self.missing.add(master)
                continue
            cell = self.cells[master]
            self.masters[instance] = master
            for pin, bits in connections:
                if pin not in cell.directions:
                    fail(f"{instance}: {master} has no pin {pin}")
                for bit in bits:
                    if cell.directions[pin] == "input":
                        self.inputs[instance].append((pin, net(bit)))
                    elif cell.directions[pin] in ("output", "inout"):
                        self.driver[net(bit)] = (instance, pin)

    def add_child(self, child, instance, connections, net):
        # ports of a kept hierarchy become aliases between the two levels
        prefix = instance + "/"
        for port, bits in connections:
            if port not in child.directions:
                fail(f"{instance}: module {child.name} has no port {port}")
            inner = [prefix + plain(bit) for bit in child.bits(port)]
            if len(inner) != len(bits):
                fail(f"{instance}: port {port} takes {len(inner)} bits, {len(bits)} connected")
            for inside, outside in zip(inner, bits):
                if child.directions[port] == "input":
                    self.alias[inside] = net(outside)
                else:
                    self.alias[net(outside)] = inside
        self.add(child, prefix)


    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def source_of(self, net):
        """Driver of a net as (instance or 'port' or 'const', pin or port name), or None."""
        net = self.resolve(net)
        if net in ("const0", "const1"):
            return ("const", net)
        return self.driver.get(net)

    def cone(self, instance, pin="D"):
        """Combinational cells and the sources in the fan-in of one input pin."""
        nets = [net for name, net in self.inputs[instance] if name == pin]
        if len(nets) != 1:
            fail(f"{instance} has no connected {pin} pin")
        cells = set()
        sources = set()
        while nets:
            net = nets.pop()
            driver = self.source_of(net)
            if driver is None:
                fail(f"net {plain(net)} in the cone of {instance} has no driver")
            name, _ = driver
            if name in ("port", "const") or self.cells[self.masters[name]].source:
                sources.add(driver)
                continue
            if name in cells:
                continue
            cells.add(name)
            nets.extend(net for _, net in self.inputs[name])
        return cells, sources

    def repeated_source(self, instance):
        """The one source behind a chain of single-input cells, or None."""
        seen = set()
        while instance not in seen:
            seen.add(instance)
            cell = self.cells[self.masters[instance]]
            if not cell.repeater:
                return None
            driver = self.source_of(self.inputs[instance][0][1])
            if driver is None:
                return None
            name, _ = driver
            if name == "const":
                return None
            if name == "port":
                return driver
            upstream = self.cells[self.masters[name]]
            if upstream.tie:
                return None
            if upstream.source:
                return driver
            instance = name
        return None


def parse_group(text):
    if "=" not in text:
        fail(f"group '{text}' is not NAME=PATTERN,PATTERN,...")
    name, patterns = text.split("=", 1)
    copies = [pattern if "*" in pattern else pattern + "*" for pattern in patterns.split(",") if pattern]
    if len(copies) < 2:
        fail(f"group {name} names fewer than two copies")
    if any(pattern.count("*") != 1 for pattern in copies):
        fail(f"group {name}: each pattern takes one * for the bit name")
    return name, copies


def group_bits(netlist, copies):
    """Bit name to the register of each copy, and the problems found."""
    expressions = [re.compile("(?P<bit>.+)".join(re.escape(part) for part in pattern.split("*")) + "$")
                   for pattern in copies]
    bits = defaultdict(dict)
    problems = []
    for instance, master in netlist.masters.items():
        if not netlist.cells[master].sequential or netlist.cells[master].opaque:
            continue
        for index, expression in enumerate(expressions):
            found = expression.match(instance)
            if not found:
                continue
            bit = SYNTHESIS_SUFFIX.sub("", found.group("bit"))
            if index in bits[bit]:
                problems.append(f"bit {bit}: two registers in copy {copies[index]} "
                                f"({bits[bit][index]}, {instance})")
            bits[bit][index] = instance
    for bit, registers in sorted(bits.items()):
        for index, pattern in enumerate(copies):
            if index not in registers:
                problems.append(f"bit {bit}: no register in copy {pattern}")
    return bits, problems


class Placement:
    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        for path in lef_paths:
            macro = None
            with open(path) as handle:
                for line in handle:
                    words = line.split("#")[0].split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif macro and words == ["END", macro]:
                        macro = None
        self.places = {}
        units = None
        section = []
        inside = False
        with open(def_path) as handle:
            for line in handle:
                if not inside:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[:1] == ["COMPONENTS"]:
                        inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                else:
                    section.append(line)
        if units is None or not inside:
            fail(f"{def_path}: no UNITS or COMPONENTS section")
        for statement in "".join(section).split(";"):
            if not statement.strip():
                continue
            found = COMPONENT.search(statement)
            if not found:
                if "UNPLACED" in statement:
                    continue
                fail(f"{def_path}: cannot read {statement.strip()[:80]}")
            name, master, x, y, orientation = found.groups()
            self.places[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orientation)

    def centre(self, instance):
        if instance not in self.places:
            fail(f"{instance} is not placed in the DEF")
        master, x, y, orientation = self.places[instance]
        if master not in self.sizes:
            fail(f"no LEF size for {master}")
        width, height = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2


class Output:
    def __init__(self):
        self.lines = []

    def write(self, text):
        self.lines.append(text)
        sys.stdout.write(text)


def distance(first, second):
    return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5


def check_group(name, copies, netlist, placement, out):
    bits, problems = group_bits(netlist, copies)
    rows = []
    for bit in sorted(bits, key=natural):
        registers = bits[bit]
        if len(registers) != len(copies):
            continue
        cones = {index: netlist.cone(instance)[0] for index, instance in registers.items()}
        owners = defaultdict(list)
        for index, cone in cones.items():
            for cell in cone:
                owners[cell].append(index)
        shared = sorted(cell for cell, indices in owners.items() if len(indices) > 1)
        logic = []
        repeaters = []
        for cell in shared:
            source = netlist.repeated_source(cell)
            if source:
                repeaters.append(cell)
            else:
                logic.append(cell)
        if placement is None:
            least, pair = math.nan, (0, 0)
        else:
            centres = {index: placement.centre(instance) for index, instance in registers.items()}
            least, pair = min((distance(centres[first], centres[second]), (first, second))
                              for first, second in combinations(sorted(centres), 2))
        rows.append({"group": name, "bit": bit, "registers": registers, "cones": cones, "logic": logic,
                     "repeaters": repeaters, "distance": least, "pair": pair})
        if logic:
            listed = ", ".join(f"{cell} ({netlist.masters[cell]})" for cell in logic[:LISTED])
            more = f" and {len(logic) - LISTED} more" if len(logic) > LISTED else ""
            print(f"{name} {bit}: {len(logic)} shared logic cells: {listed}{more}", file=out)
    return rows, problems


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="gate netlist of the level, flat or with kept hierarchies")
    parser.add_argument("--top", help="top module, by default the one that no other module instantiates")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True,
                        help="Liberty of every cell, macro and partition in the netlist")
    parser.add_argument("--def", dest="def_path", metavar="DEF",
                        help="placed or routed DEF of the level; without it no distance is measured")
    parser.add_argument("--lef", nargs="+", action="extend", help="LEF with the cells' sizes, needed with --def")
    parser.add_argument("--group", action="append", metavar="NAME=PATTERN,PATTERN,...",
                        help="one register set: an instance pattern per copy, in which * stands for the bit "
                             "name and a pattern without * is a prefix (default: " + DEFAULT_GROUP + ")")
    parser.add_argument("--min-distance", type=float, help="least distance in um between two copies of a bit")
    parser.add_argument("--table", help="per-bit table (tsv)")
    parser.add_argument("--report", help="copy of the printed report")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top, cells)
    if arguments.def_path and not arguments.lef:
        parser.error("--def needs --lef")
    if arguments.min_distance is not None and not arguments.def_path:
        parser.error("--min-distance needs --def")
    placement = Placement(arguments.def_path, arguments.lef) if arguments.def_path else None
    groups = [parse_group(text) for text in (arguments.group or [DEFAULT_GROUP])]

    out = Output()
    rows = []
    problems = []
    for name, copies in groups:
        group_rows, group_problems = check_group(name, copies, netlist, placement, out)
        rows += group_rows
        problems += [f"{name}: {problem}" for problem in group_problems]
        if not group_rows:
            problems.append(f"{name}: no register bits found for {','.join(copies)}")
        logic = {cell for row in group_rows for cell in row["logic"]}
        repeaters = {cell for row in group_rows for cell in row["repeaters"]}
        sharing = sum(1 for row in group_rows if row["logic"])
        print(f"group {name}: {len(group_rows)} bits, {sharing} sharing logic cells, {len(logic)} shared logic "
              f"cells, {len(repeaters)} shared repeaters", file=out)

    # distances
    distances = sorted(row["distance"] for row in rows if not math.isnan(row["distance"]))
    if distances:
        print(f"least distance between copies (um): minimum {distances[0]:.1f}, median "
              f"{statistics.median(distances):.1f}, maximum {distances[-1]:.1f}", file=out)
    if arguments.min_distance is not None:
        close = [row for row in rows if row["distance"] < arguments.min_distance]
        for row in close[:LISTED]:
            first, second = row["pair"]
            print(f"{row['group']} {row['bit']}: copies {first} and {second} {row['distance']:.1f} um apart", file=out)
        if close:
            problems.append(f"{len(close)} bits with copies closer than {arguments.min_distance} um")

    repeater_cells = sorted({cell for row in rows for cell in row["repeaters"]})
    if repeater_cells:
        listed = ", ".join(repeater_cells[:LISTED])
        print(f"shared repeaters: {listed}{' ...' if len(repeater_cells) > LISTED else ''}", file=out)
    for problem in problems:
        print(f"error: {problem}", file=out)

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("group\tbit\tregisters\tcone_cells\tshared_logic\tshared_repeaters\tleast_distance_um\t"
                        "closest_copies\tfirst_shared_cells\n")
            for row in rows:
                registers = " ".join(row["registers"][index] for index in sorted(row["registers"]))
                sizes = " ".join(str(len(row["cones"][index])) for index in sorted(row["cones"]))
                table.write(f"{row['group']}\t{row['bit']}\t{registers}\t{sizes}\t{len(row['logic'])}\t"
                            f"{len(row['repeaters'])}\t{row['distance']:.2f}\t{row['pair'][0]}-{row['pair'][1]}\t"
                            f"{' '.join(row['logic'][:LISTED])}\n")

    logic = {cell for row in rows for cell in row["logic"]}
    sharing = sum(1 for row in rows if row["logic"])
    failed = bool(problems) or sharing > 0 or not rows
    least = min(rows, key=lambda row: row["distance"]) if distances else None
    where = f"{least['distance']:.1f} um (bit {least['group']} {least['bit']})" if least else "none"
    print(f"TRIPLICATE CHECK {'FAIL' if failed else 'PASS'}: {len(rows)} bits, {sharing} bits sharing logic cells, "
          f"{len(logic)} shared logic cells, {len(repeater_cells)} shared repeaters, least distance {where}", file=out)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("".join(out.lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
