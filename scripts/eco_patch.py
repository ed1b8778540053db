#!/usr/bin/env python3
"""Works out a functional ECO on a routed database and writes it as a script of edits.

The frozen netlist (synthesis of the released RTL) and the new one (synthesis of the
patched RTL) are compared endpoint by endpoint: every register input, macro input, clock
gate input and output port. Both are simulated on the same random values of their
leaves (register outputs, macro outputs, input ports), which carry the same names in both.
An endpoint whose values differ, or that only the new netlist has, takes the new
netlist's logic cone, copied into the routed database down to its leaves. The old logic
that no longer drives anything is swept. New registers become scan flops, hang on the
clock leaf of their nearest register of the same clock and join the scan chain beside it.
"""

import argparse
import json
import math
import random
import re
import sys

WORD = (1 << 64) - 1

# Rounds of 64 vectors: half with each leaf 1 at random, the rest with leaves mostly 0 or
# mostly 1, since a rare event (a count at one value, a tag at one rotation) needs many
# leaves at once.
ROUNDS = 128
UNIFORM_ROUNDS = 64
SCAN_PINS = ("SCD", "SCE")


def fail(message):
    print("eco_patch: " + message)
    sys.exit(1)


# liberty functions, as python expressions on 64-bit words
def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            if re.search(r'\b(ff|latch|statetable)\s*\(', body):
                sequential.add(name)
            starts = [(found.start(), found.group(1)) for found in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', body)]
            for number, (position, pin) in enumerate(starts):
                end = starts[number + 1][0] if number + 1 < len(starts) else len(body)
                segment = body[position:end]
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                if found and re.search(r'\bdirection\s*:\s*"?output', segment):
                    functions.setdefault(name, {})[pin] = python_expression(found.group(1))
    return functions, sequential


def python_expression(function):
    expression = function.strip()
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', lambda m: 'v["%s"]' % m.group(1), expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b1\b', 'WORD', re.sub(r'\b0\b', '0', expression))
    return compile("(%s) & WORD" % expression, function, "eval")


class Netlist:
    """A flat netlist from the JSON writer: cells, pins and bits."""

    def __init__(self, path, top):
        data = json.load(open(path))
        module = data["modules"][top]
        self.ports = {}
        for name, port in module["ports"].items():
            self.ports[name] = (port["direction"], port["bits"])
        self.top = top
        self.scopes = {}
        self.cells = {}
        for raw, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                path = cell["attributes"].get("hdlname", raw).replace(" ", "/")
                self.scopes[path] = re.sub(r'(__[0-9a-f]+)?(\$\d+)?$', '', cell["attributes"].get("module", ""))
            if cell["type"].startswith("$"):
                continue
            name = cell["attributes"].get("hdlname", raw).replace(" ", "/")
            self.cells[name] = {"type": cell["type"], "dirs": cell["port_directions"],
                                "pins": {pin: bits for pin, bits in cell["connections"].items()}}
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["pins"].items():
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if cell["dirs"].get(pin) == "output":
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, position))
        for name, (direction, bits) in self.ports.items():
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if direction == "input":
                    self.driver[bit] = ("port", name, position)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, position))

    def owner(self, name):
        """The module of a cell: that of the deepest instance whose path begins its name."""
        parts = name.split("/")
        for length in range(len(parts) - 1, 0, -1):
            scope = "/".join(parts[:length])
            if scope in self.scopes:
                return self.scopes[scope]
        return self.top


def base_name(name):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


class Design:
    """Leaves, endpoints and evaluation of one netlist."""

    def __init__(self, netlist, functions, sequential):
        self.net = netlist
        self.functions = functions
        self.sequential = sequential
        self.combinational = [name for name, cell in netlist.cells.items()
                              if cell["type"] in functions and cell["type"] not in sequential]
        self.order = self.topological()

    def is_leaf_cell(self, name):
        return name == "port" or self.net.cells[name]["type"] not in self.functions \
            or self.net.cells[name]["type"] in self.sequential

    def leaf_key(self, bit):
        if isinstance(bit, str):
            return ("const", bit)
        source = self.net.driver.get(bit)
        if source is None:
            return ("open", bit)
        name, pin, position = source
        if name == "port":
            return ("port", pin, position)
        cell = self.net.cells[name]
        if cell["type"] in self.sequential:
            return ("reg", base_name(name), pin)
        if cell["type"] not in self.functions:
            return ("macro", name, pin, position)
        return None

    def topological(self):
        order = []
        state = {}
        for start in self.combinational:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((name, True))
                cell = self.net.cells[name]
                for pin, bits in cell["pins"].items():
                    if cell["dirs"].get(pin) == "output":
                        continue
                    for bit in bits:
                        if isinstance(bit, str):
                            continue
                        source = self.net.driver.get(bit)
                        if source and source[0] != "port" and not self.is_leaf_cell(source[0]) \
                                and state.get(source[0]) != 2:
                            if state.get(source[0]) == 1:
                                fail("combinational loop through " + source[0])
                            stack.append((source[0], False))
        return order

    def evaluate(self, leaf_value):
        values = {}
        for bit, source in self.net.driver.items():
            key = self.leaf_key(bit)
            if key is not None:
                values[bit] = leaf_value(key)
        for name in self.order:
            cell = self.net.cells[name]
            inputs = {}
            for pin, bits in cell["pins"].items():
                if cell["dirs"].get(pin) != "output":
                    bit = bits[0]
                    if isinstance(bit, str):
                        inputs[pin] = WORD if bit == "1" else 0
                    else:
                        inputs[pin] = values.get(bit, leaf_value(("open", bit)))
            for pin, code in self.functions[cell["type"]].items():
                if pin in cell["pins"]:
                    values[cell["pins"][pin][0]] = eval(code, {"WORD": WORD}, {"v": inputs})
        return values

    def endpoints(self):
        """Endpoint name -> the bit that feeds it."""
        found = {}
        for name, cell in self.net.cells.items():
            if cell["type"] in self.functions and cell["type"] not in self.sequential:
                continue
            key = base_name(name) if cell["type"] in self.sequential else name
            for pin, bits in cell["pins"].items():
                if cell["dirs"].get(pin) == "output":
                    continue
                for position, bit in enumerate(bits):
                    found[(key, pin, position)] = bit
        for name, (direction, bits) in self.net.ports.items():
            if direction == "output":
                for position, bit in enumerate(bits):
                    found[("port", name, position)] = bit
        return found

    def leaves(self, bit):
        """The leaves that a bit's cone reads."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            key = self.leaf_key(bit)
            if key is not None:
                found.add(key)
                continue
            name = self.net.driver[bit][0]
            cell = self.net.cells[name]
            for pin, bits in cell["pins"].items():
                if cell["dirs"].get(pin) != "output":
                    stack.extend(bits)
        return found

    def touches(self, bit, modules):
        """True if a cell of the bit's cone belongs to one of the modules."""
        return any(self.net.owner(name) in modules for name in self.cone(bit))

    def cone_cells(self, bit):
        """The combinational cells of a bit's cone, in evaluation order."""
        members = self.cone(bit)
        if not hasattr(self, "position"):
            self.position = {name: index for index, name in enumerate(self.order)}
        return sorted(members, key=lambda name: self.position[name])

    def evaluate_cone(self, bit, leaf_words, mask):
        """A bit's value when its leaves take the given words."""
        values = {}

        def value(current):
            if isinstance(current, str):
                return mask if current == "1" else 0
            if current in values:
                return values[current]
            key = self.leaf_key(current)
            return leaf_words[key]

        for name in self.cone_cells(bit):
            cell = self.net.cells[name]
            inputs = {pin: value(bits[0]) for pin, bits in cell["pins"].items() if cell["dirs"].get(pin) != "output"}
            for pin, code in self.functions[cell["type"]].items():
                if pin in cell["pins"]:
                    values[cell["pins"][pin][0]] = eval(code, {"WORD": mask}, {"v": inputs})
        return value(bit)

    def shape(self, bit, memo):
        """A hash of a bit's cone: its cells' kinds and wiring down to named leaves."""
        if isinstance(bit, str):
            return ("const", bit)
        if bit in memo:
            return memo[bit]
        key = self.leaf_key(bit)
        if key is not None:
            memo[bit] = hash(key)
            return memo[bit]
        memo[bit] = None
        name, pin, _ = self.net.driver[bit]
        cell = self.net.cells[name]
        kind = re.sub(r'_\d+$', '', cell["type"])
        inputs = tuple((input_pin, self.shape(bits[0], memo)) for input_pin, bits in sorted(cell["pins"].items())
                       if cell["dirs"].get(input_pin) != "output")
        memo[bit] = hash((kind, pin, inputs))
        return memo[bit]

    def cone(self, bit, matches=None):
        cells = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or self.leaf_key(bit) is not None or (matches and bit in matches):
                continue
            name = self.net.driver[bit][0]
            if name in cells:
                continue
            cells.add(name)
            cell = self.net.cells[name]
            for pin, bits in cell["pins"].items():
                if cell["dirs"].get(pin) != "output":
                    stack.extend(bits)
        return cells


# Two cones are equal for certain where they read the same few leaves and agree on every
# combination of them; past that many leaves a proof by enumeration costs too much.
EXHAUSTIVE_LEAVES = 14


def exhaustive_equal(first, first_bit, second, second_bit):
    """True only if both bits read the same leaves, at most EXHAUSTIVE_LEAVES, and agree on all."""
    first_leaves = first.leaves(first_bit) if not isinstance(first_bit, str) else set()
    second_leaves = second.leaves(second_bit) if not isinstance(second_bit, str) else set()
    if first_leaves != second_leaves or len(first_leaves) > EXHAUSTIVE_LEAVES:
        return False
    leaves = sorted(first_leaves, key=str)
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    words = {}
    for index, key in enumerate(leaves):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        for start in range(0, size, 2 * period):
            pattern |= block << start
        words[key] = pattern & mask
    for key in leaves:
        if key[0] == "const":
            words[key] = mask if key[1] == "1" else 0

    def value(design, bit):
        if isinstance(bit, str):
            return mask if bit == "1" else 0
        return design.evaluate_cone(bit, words, mask)

    return value(first, first_bit) == value(second, second_bit)


def compare(old, new, routed, rounds, changed_modules, leaf_rule=False):
    """Endpoints that differ, and for each new bit a routed bit of the same values."""
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    differ = set()
    new_signature = {}
    routed_signature = {}
    for round_index in range(rounds):
        rng = random.Random(round_index)
        table = {}

        def leaf_value(key):
            if key[0] == "const":
                return WORD if key[1] == "1" else 0
            if key not in table:
                word = rng.getrandbits(64)
                if round_index >= UNIFORM_ROUNDS:
                    other = rng.getrandbits(64)
                    word = word & other if round_index % 2 else word | other
                table[key] = word
            return table[key]

        old_values = old.evaluate(leaf_value)
        new_values = new.evaluate(leaf_value)
        routed_values = routed.evaluate(leaf_value)

        def value(values, bit):
            if isinstance(bit, str):
                return WORD if bit == "1" else 0
            return values.get(bit, leaf_value(("open", bit)))

        for key, bit in new_ends.items():
            if key not in old_ends:
                differ.add(key)
            elif value(new_values, bit) != value(old_values, old_ends[key]):
                differ.add(key)
        for bit, word in new_values.items():
            new_signature.setdefault(bit, []).append(word)
        for bit, word in routed_values.items():
            routed_signature.setdefault(bit, []).append(word)
    removed = set(old_ends) - set(new_ends)

    # Vectors can miss a state, so an endpoint that agreed on all of them stays unpatched
    # only where its cone is shown equal: by every combination of a few leaves, or by
    # the same cells wired the same way down to the same leaves.
    # A cone built only of modules whose RTL did not change, which reads the same leaves,
    # computes what it did, however synthesis mapped it this time.
    old_memo = {}
    new_memo = {}
    for key, bit in new_ends.items():
        if key in differ or key not in old_ends:
            continue
        old_bit = old_ends[key]
        if isinstance(bit, str) or isinstance(old_bit, str):
            if bit != old_bit:
                differ.add(key)
            continue
        if new.shape(bit, new_memo) == old.shape(old_bit, old_memo):
            continue
        if leaf_rule and new.leaves(bit) != old.leaves(old_bit):
            differ.add(key)
            continue
        if not new.touches(bit, changed_modules) and not old.touches(old_bit, changed_modules):
            continue
        if not exhaustive_equal(new, bit, old, old_bit):
            differ.add(key)

    # A routed net stands in for a new one only where their values agree on every
    # vector and are neither nearly always 0 nor nearly always 1, since a rare event
    # (a counter at its end, say) reads 0 on every random vector.
    total = rounds * 64
    by_signature = {}
    for bit, words in routed_signature.items():
        source = routed.net.driver.get(bit)
        if source is None or source[0] == "port":
            continue
        cell = routed.net.cells[source[0]]
        if cell["type"] in routed.sequential or cell["type"] not in routed.functions:
            continue
        ones = sum(bin(word).count("1") for word in words)
        if total * 0.06 < ones < total * 0.94:
            by_signature.setdefault(tuple(words), (source[0], source[1]))
    candidates = {}
    for bit, words in new_signature.items():
        found = by_signature.get(tuple(words))
        if found and new.leaf_key(bit) is None:
            candidates[bit] = found

    # a candidate stands in only once its cone is shown equal on every combination
    routed_bits = {}
    for bit, (name, pin, position) in routed.net.driver.items():
        if name != "port":
            routed_bits[(name, pin)] = bit
    matches = {}
    for bit, found in candidates.items():
        if exhaustive_equal(new, bit, routed, routed_bits[found]):
            matches[bit] = found
    return new_ends, differ, removed, matches


def read_positions(def_path):
    positions = {}
    units = 1000
    inside = False
    pattern = re.compile(r'-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.search(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    positions[name] = (int(found.group(3)) / units, int(found.group(4)) / units, found.group(2))
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="frozen synthesis netlist, flat JSON")
    parser.add_argument("--new", required=True, help="new synthesis netlist, flat JSON")
    parser.add_argument("--routed", required=True, help="routed database's netlist, flat JSON")
    parser.add_argument("--def", dest="def_path", required=True, help="routed database's DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--changed-modules", nargs="*", default=[], help="modules whose RTL the ECO changes")
    parser.add_argument("--keep", nargs="*", default=[], help="endpoints to patch whatever they compare to")
    parser.add_argument("--leaf-rule", action="store_true",
                        help="patch every endpoint whose cone reads other leaves than before")
    parser.add_argument("--no-reuse", nargs="*", default=[],
                        help="cells whose new nets never stand in for routed ones, by pattern")
    parser.add_argument("--copies", nargs="*", default=[], help="name prefixes of the copies of a triplicated unit")
    parser.add_argument("--least-distance", type=float, default=0.0,
                        help="least distance in um between two copies of a register")
    parser.add_argument("--script", required=True, help="edits, as Tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions, sequential = read_functions(args.liberty)
    old = Design(Netlist(args.old, args.top), functions, sequential)
    new = Design(Netlist(args.new, args.top), functions, sequential)
    routed = Netlist(args.routed, args.top)
    positions = read_positions(args.def_path)

    routed_design = Design(routed, functions, sequential)
    new_ends, differ, removed, matches = compare(old, new, routed_design, ROUNDS, set(args.changed_modules), args.leaf_rule)
    if args.no_reuse:
        matches = {bit: found for bit, found in matches.items()
                   if not any(re.fullmatch(pattern, new.net.driver[bit][0]) for pattern in args.no_reuse)}
    for key in list(new_ends):
        if any(re.fullmatch(pattern, key[0]) for pattern in args.keep):
            differ.add(key)

    # the database's registers by their base name, and its cells by name
    routed_registers = {}
    for name, cell in routed.cells.items():
        if cell["type"] in sequential:
            routed_registers[base_name(name)] = name

    new_registers = {}
    for name, cell in new.net.cells.items():
        if cell["type"] in sequential:
            new_registers[base_name(name)] = name
    old_registers = {base_name(name) for name, cell in old.net.cells.items() if cell["type"] in sequential}
    added_registers = sorted(set(new_registers) - old_registers)
    removed_registers = sorted(old_registers - set(new_registers))
    for register in list(added_registers) + list(removed_registers):
        if register in routed_registers and register in removed_registers:
            continue
        if register in routed_registers and register in added_registers:
            fail("register %s is new but the database has it" % register)
    missing = [register for register in removed_registers if register not in routed_registers]
    if missing:
        fail("removed registers missing from the database: " + ", ".join(missing[:5]))

    # endpoints to rewire: changed ones, and every input of a new register
    patched = {}
    for key in sorted(differ, key=str):
        name, pin, position = key
        if name != "port" and name in new_registers and pin == "CLK":
            continue
        patched[key] = new_ends[key]
    for register in added_registers:
        cell = new.net.cells[new_registers[register]]
        for pin, bits in cell["pins"].items():
            if cell["dirs"].get(pin) != "output" and pin != "CLK":
                patched[(register, pin, 0)] = bits[0]

    # new cells: the union of the patched endpoints' cones
    copied = set()
    for bit in patched.values():
        copied |= new.cone(bit, matches)
    reused = set()
    for name in copied:
        cell = new.net.cells[name]
        for pin, bits in cell["pins"].items():
            if cell["dirs"].get(pin) != "output":
                reused |= {bit for bit in bits if not isinstance(bit, str) and bit in matches}
    reused |= {bit for bit in patched.values() if not isinstance(bit, str) and bit in matches}

    lines = []
    report = {"endpoints_patched": len(patched), "registers_added": added_registers,
              "registers_removed": removed_registers, "cells_copied": len(copied),
              "routed_nets_reused": len(reused),
              "endpoints": sorted("%s/%s[%d]" % key for key in patched)}

    # nets in the database that carry a leaf, with where their driver stands
    def routed_location(name):
        if name in positions:
            return positions[name][0], positions[name][1]
        return None

    routed_q = {}
    for register, name in routed_registers.items():
        routed_q[register] = name

    def leaf_reference(key):
        """Tcl that gives the database net of a leaf."""
        kind = key[0]
        if kind == "const":
            return None
        if kind == "port":
            return "[eco_port_net {%s} %d %d]" % (key[1], key[2], len(routed.ports[key[1]][1]))
        if kind == "reg":
            register = key[1]
            if register in added_registers:
                return "[eco_pin_net {%s} %s]" % (new_flop_name(register), key[2])
            if register not in routed_q:
                fail("leaf register %s is not in the database" % register)
            return "[eco_pin_net {%s} %s]" % (routed_q[register], key[2])
        if kind == "macro":
            name, pin, position = key[1], key[2], key[3]
            cell = routed.cells.get(name)
            if cell is None:
                fail("leaf macro %s is not in the database" % name)
            width = len(cell["pins"][pin])
            pin_name = pin if width == 1 else "%s[%d]" % (pin, position)
            return "[eco_pin_net {%s} {%s}]" % (name, pin_name)
        fail("leaf %s has no driver" % (key,))

    def new_flop_name(register):
        return new_registers[register]

    # Copies of a register that stand closer than the least distance go to the middle of
    # their own copy's registers, and the new cells follow them there.
    moves = []
    by_copy = {prefix: {} for prefix in args.copies}
    for register, name in routed_registers.items():
        for prefix in args.copies:
            if register.startswith(prefix) and name in positions:
                by_copy[prefix][register[len(prefix):]] = name
    centres = {}
    for prefix, names in by_copy.items():
        points = [positions[name][:2] for name in names.values()]
        if points:
            centres[prefix] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if args.copies and args.least_distance > 0:
        shared = set.intersection(*(set(names) for names in by_copy.values()))
        close = set()
        for suffix in sorted(shared):
            points = [positions[by_copy[prefix][suffix]][:2] for prefix in args.copies]
            if min(math.dist(a, b) for index, a in enumerate(points) for b in points[index + 1:]) < args.least_distance:
                close.add(suffix)
        for prefix in args.copies:
            others = [positions[by_copy[prefix][suffix]][:2] for suffix in shared - close]
            if not others:
                fail("copy %s has no register to gather its close bits near" % prefix)
            centre = (sum(p[0] for p in others) / len(others), sum(p[1] for p in others) / len(others))
            for suffix in sorted(close):
                name = by_copy[prefix][suffix]
                peers = sorted((math.dist(positions[by_copy[prefix][other]][:2], centre), by_copy[prefix][other])
                               for other in shared - close)[:64]
                moves.append((name, centre, [peer for _, peer in peers]))
                positions[name] = (centre[0], centre[1], positions[name][2])
        report["registers_moved"] = [name for name, _, _ in moves]

    place = {}
    neighbours = {}
    fixed_points = {}

    def bit_anchor(bit, design):
        if not isinstance(bit, str) and bit in matches:
            return ("fixed", routed_location(matches[bit][0]))
        key = design.leaf_key(bit) if not isinstance(bit, str) else ("const", bit)
        if key is None:
            return ("cell", design.net.driver[bit][0])
        if key[0] == "reg":
            if key[1] in added_registers:
                return ("cell", new_registers[key[1]])
            return ("fixed", routed_location(routed_q[key[1]]))
        if key[0] == "macro":
            return ("fixed", routed_location(key[1]))
        return ("none", None)

    movable = set(copied) | {new_registers[register] for register in added_registers}

    # a new register of a copy stands in the middle of its own copy's registers
    copy_of = {}
    for register in added_registers:
        for prefix in args.copies:
            if register.startswith(prefix):
                if prefix not in centres:
                    fail("copy %s has no placed register for its new register %s" % (prefix, register))
                copy_of[new_registers[register]] = prefix
    for name in movable:
        cell = new.net.cells[name]
        links = []
        for pin, bits in cell["pins"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["dirs"].get(pin) == "output":
                    for load_name, load_pin, _ in new.net.loads.get(bit, []):
                        if load_name == "port":
                            continue
                        if load_name in movable:
                            links.append(("cell", load_name))
                        else:
                            key_name = base_name(load_name) if new.net.cells[load_name]["type"] in sequential else load_name
                            target = routed_registers.get(key_name, load_name)
                            links.append(("fixed", routed_location(target)))
                else:
                    links.append(bit_anchor(bit, new))
        neighbours[name] = [link for link in links if link[0] == "cell" or (link[0] == "fixed" and link[1])]
    fixed = [link[1] for links in neighbours.values() for link in links if link[0] == "fixed"]
    if not fixed and movable:
        fail("no placed neighbour for the new cells")
    centre = (sum(point[0] for point in fixed) / len(fixed), sum(point[1] for point in fixed) / len(fixed)) \
        if fixed else (0.0, 0.0)
    for name in movable:
        place[name] = centres[copy_of[name]] if name in copy_of else centre
    for _ in range(60):
        for name in sorted(movable - set(copy_of)):
            points = [link[1] if link[0] == "fixed" else place[link[1]] for link in neighbours[name]]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # edits, in order: new flops, new cells and nets, reconnections, sweep
    lines.append("# generated by scripts/eco_patch.py; do not edit")
    for name, (x, y), peers in moves:
        lines.append("eco_move_register {%s} %.3f %.3f {%s}" % (name, x, y, " ".join("{%s}" % peer for peer in peers)))
    names = {}
    for index, name in enumerate(sorted(copied)):
        names[name] = "%s_cell_%d" % (args.prefix, index)
    for register in added_registers:
        names[new_registers[register]] = new_registers[register]

    new_bit_net = {}
    net_index = 0
    for name in sorted(movable):
        cell = new.net.cells[name]
        master = cell["type"]
        if master in sequential:
            twin = re.sub(r'^sg13g2_(dfrbpq?_\d+)$', r'sg13g2_s\1', master)
            if twin == master:
                fail("register %s is a %s, which has no scan twin" % (name, master))
            master = twin
        x, y = place[name]
        lines.append("eco_cell {%s} %s %.3f %.3f" % (names[name], master, x, y))
        for pin, bits in cell["pins"].items():
            if cell["dirs"].get(pin) == "output":
                bit = bits[0]
                net = "%s_net_%d" % (args.prefix, net_index)
                net_index += 1
                new_bit_net[bit] = net
                lines.append("eco_net {%s}" % net)
                lines.append("eco_connect {%s} %s [eco_find_net {%s}]" % (names[name], pin, net))

    def source_of(bit, at):
        """Tcl for the database net that carries a new netlist bit."""
        if isinstance(bit, str):
            return "[eco_tie %s %.3f %.3f]" % ("1" if bit == "1" else "0", at[0], at[1])
        if bit in new_bit_net:
            return "[eco_find_net {%s}]" % new_bit_net[bit]
        if bit in matches:
            name, pin = matches[bit]
            return "[eco_near [eco_pin_net {%s} %s] %.3f %.3f]" % (name, pin, at[0], at[1])
        key = new.leaf_key(bit)
        if key is None:
            fail("bit %s is neither copied nor a leaf" % bit)
        if key[0] == "reg" and key[1] in added_registers:
            return "[eco_find_net {%s}]" % new_bit_net[new.net.cells[new_registers[key[1]]]["pins"][key[2]][0]]
        reference = leaf_reference(key)
        return "[eco_near %s %.3f %.3f]" % (reference, at[0], at[1])

    for name in sorted(movable):
        cell = new.net.cells[name]
        for pin, bits in cell["pins"].items():
            if cell["dirs"].get(pin) == "output":
                continue
            if pin == "CLK" and cell["type"] in sequential:
                continue
            lines.append("eco_connect {%s} %s %s" % (names[name], pin, source_of(bits[0], place[name])))

    # clocks and scan of new registers
    for register in added_registers:
        name = new_registers[register]
        clock_bit = new.net.cells[name]["pins"]["CLK"][0]
        peers = []
        for other, cell in new.net.cells.items():
            if cell["type"] in sequential and other != name and cell["pins"].get("CLK", [None])[0] == clock_bit \
                    and base_name(other) in routed_registers:
                location = routed_location(routed_registers[base_name(other)])
                if location:
                    peers.append((math.dist(location, place[name]), routed_registers[base_name(other)]))
        if not peers:
            fail("register %s has no placed register on its clock" % register)
        peers.sort()
        candidates = " ".join("{%s}" % peer for _, peer in peers[:64])
        lines.append("eco_clock_and_scan {%s} {%s}" % (name, candidates))
        if name in copy_of:
            lines.append("eco_join {%s} {%s}" % (name, peers[0][1]))

    # reconnected endpoints of registers, macros and ports that stay
    for key, bit in sorted(patched.items(), key=lambda item: str(item[0])):
        name, pin, position = key
        if name == "port":
            at = place_of_port = None
            lines.append("eco_port_source {%s} %d %d %s" % (pin, position, len(routed.ports[pin][1]),
                                                           source_of(bit, (0.0, 0.0))))
            continue
        if name in added_registers:
            continue
        target = routed_registers.get(name, name)
        if target not in routed.cells:
            fail("endpoint %s is not in the database" % target)
        width = len(routed.cells[target]["pins"][pin])
        pin_name = pin if width == 1 else "%s[%d]" % (pin, position)
        at = routed_location(target) or (0.0, 0.0)
        lines.append("eco_reconnect {%s} {%s} %s" % (target, pin_name, source_of(bit, at)))

    for register in removed_registers:
        lines.append("eco_remove_register {%s}" % routed_registers[register])
    for register in sorted(set(new_registers) & set(routed_registers)):
        if new_registers[register] != routed_registers[register]:
            lines.append("eco_rename {%s} {%s}" % (routed_registers[register], new_registers[register]))
    lines.append("eco_sweep")

    with open(args.script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print("eco_patch: %d endpoints patched, %d cells copied, %d routed nets reused, %d registers added, %d removed"
          % (len(patched), len(copied), len(reused), len(added_registers), len(removed_registers)))


if __name__ == "__main__":
    main()
