#!/usr/bin/env python3
"""Cells of each reset synchronizer's test selection in a gate netlist, and the clears it drives."""

import argparse
import re
import sys

STAGE = re.compile(r"^(.*)/stage([1-4])(\$.*)?$")
MUX_CELL = re.compile(r"^sg13g2_mux2_\d+$")
SELECT_NAME = "u_test_select"
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
        cell = None
        pin = None
        depth = 0
        for line in source.splitlines():
            stripped = line.strip()
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if depth == 1 and kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False})
                elif cell is not None and kind == "pin":
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
                elif cell is not None and kind == "bus":
                    cell["pins"].setdefault(name, {"direction": None, "function": None, "bus": True})
            if cell is not None and pin is not None:
                found = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if found:
                    pin[found.group(1)] = found.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    if not cells:
        raise NetlistError("no cell read from the Liberty files")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise NetlistError("cannot read function %r" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise NetlistError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise NetlistError("cannot read function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = operand()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, operand())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position != len(tokens):
        raise NetlistError("cannot read function %r" % text)
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "const":
        return ones if tree[1] else 0
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return evaluate(tree[1], values, ones) ^ ones
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# netlist

def tokenize(source):
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    return re.findall(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:;,.#=]", source)


def read_modules(path):
    with open(path) as text:
        tokens = tokenize(text.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1].lstrip("\\")
        end = tokens.index("endmodule", position)
        modules[name] = read_module(tokens[position + 2:end], name)
        position = end + 1
    if not modules:
        raise NetlistError("no module in %s" % path)
    return modules


def split_statements(tokens):
    statement = []
    depth = 0
    for token in tokens:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError("statement without end: %s" % " ".join(statement[:8]))


def read_module(tokens, module_name):
    module = {"ports": [], "widths": {}, "directions": {}, "instances": [], "assigns": []}
    statements = list(split_statements(tokens))
    header = statements.pop(0)
    module["ports"] = [token.lstrip("\\") for token in header if token not in ("(", ")", ",")]
    for statement in statements:
        head = statement[0]
        if head in DECLARATIONS:
            width = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                module["widths"][name] = width
                if head in ("input", "output", "inout"):
                    module["directions"][name] = head
        elif head == "assign":
            equal = statement.index("=")
            module["assigns"].append((statement[1:equal], statement[equal + 1:]))
        else:
            kind = head.lstrip("\\")
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for index, token in enumerate(rest[1:], 1):
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            name = rest[0].lstrip("\\")
            if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
                raise NetlistError("cannot read statement in %s: %s" % (module_name, " ".join(statement[:8])))
            module["instances"].append((kind, name, read_connections(rest[2:-1], module_name, name)))
    return module


def read_connections(tokens, module_name, instance):
    connections = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError("positional or unreadable connection on %s in %s" % (instance, module_name))
        pin = tokens[position + 1].lstrip("\\")
        depth = 0
        for index in range(position + 2, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            if depth == 0:
                break
        connections[pin] = tokens[position + 3:index]
        position = index + 1
    return connections


def expression_bits(tokens, widths):
    """Bits of a connection, most significant first; None for a constant bit."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(part, widths)
                part = []
                continue
            depth += {"{": 1, "}": -1, "[": 0}.get(token, 0)
            part.append(token)
        return bits + expression_bits(part, widths)
    constant = re.match(r"(\d+)'([bhdoBHDO])(\w+)", tokens[0])
    if constant:
        return [None] * int(constant.group(1))
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        width = widths.get(name)
        if width is None:
            return [name]
        step = -1 if width[0] >= width[1] else 1
        return ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] + step, step)]
    if tokens[1] == "[" and tokens[3] == "]":
        return ["%s[%s]" % (name, tokens[2])]
    if tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
    raise NetlistError("cannot read connection %s" % " ".join(tokens))


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # the name nearer the top stands for the net
            if second.count("/") < first.count("/"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, top, cells):
    if top not in modules:
        raise NetlistError("no module %s in the netlist" % top)
    nets = Nets()
    leaves = []
    constant = iter(range(10 ** 9))

    def local(path, bit):
        if bit is None:
            return "<const%d>" % next(constant)
        return "%s/%s" % (path, bit) if path else bit

    def walk(module_name, path):
        module = modules[module_name]
        widths = module["widths"]
        for left, right in module["assigns"]:
            for target, source in zip(expression_bits(left, widths), expression_bits(right, widths)):
                if target is not None and source is not None:
                    nets.join(local(path, target), local(path, source))
        for kind, name, connections in module["instances"]:
            child_path = local(path, name)
            if kind in modules:
                child = modules[kind]
                for pin, tokens in connections.items():
                    outer = expression_bits(tokens, widths)
                    inner = expression_bits([pin], child["widths"])
                    if len(outer) != len(inner):
                        raise NetlistError("width of %s.%s differs from its connection" % (child_path, pin))
                    for outer_bit, inner_bit in zip(outer, inner):
                        if outer_bit is not None:
                            nets.join(local(path, outer_bit), local(child_path, inner_bit))
                walk(kind, child_path)
            else:
                pins = {}
                for pin, tokens in connections.items():
                    bits = expression_bits(tokens, widths)
                    if len(bits) == 1 and bits[0] is not None:
                        pins[pin] = local(path, bits[0])
                    elif cells.get(kind, {}).get("pins", {}).get(pin, {}).get("bus"):
                        continue
                    elif len(bits) == 1:
                        continue
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            if bit is not None:
                                pins["%s[%d]" % (pin, index)] = local(path, bit)
                leaves.append((child_path, kind, pins))

    walk(top, "")
    for index, (name, kind, pins) in enumerate(leaves):
        leaves[index] = (name, kind, {pin: nets.find(net) for pin, net in pins.items()})
    return leaves, nets


# selection

def analyse(leaves, nets, cells, test_mode):
    drivers = {}
    loads = {}
    by_name = {}
    for leaf in leaves:
        name, kind, pins = leaf
        by_name[name] = leaf
        library = cells.get(kind)
        for pin, net in pins.items():
            direction = library["pins"].get(pin, {}).get("direction") if library else None
            if direction == "output":
                drivers[net] = (leaf, pin)
            else:
                loads.setdefault(net, []).append((leaf, pin))

    synchronizers = {}
    for name, kind, pins in leaves:
        found = STAGE.match(name)
        if found and cells.get(kind, {}).get("sequential"):
            synchronizers.setdefault(found.group(1), {})[int(found.group(2))] = (name, kind, pins)
    synchronizers = {path: stages for path, stages in synchronizers.items() if sorted(stages) == [1, 2, 3, 4]}

    test_net = nets.find(test_mode)
    ones = 0xFF
    results = []
    for path in sorted(synchronizers):
        stages = synchronizers[path]
        reset_in = stages[1][2].get("RESET_B")
        stage4 = stages[4][2].get("Q")
        if reset_in is None or stage4 is None:
            raise NetlistError("%s: stage1 has no RESET_B or stage4 no Q" % path)
        reset_in = buffer_source(reset_in, drivers, cells)
        inputs = {test_net: 0xF0, reset_in: 0xCC, stage4: 0xAA}
        selection = 0xCC & 0xF0 | 0xAA & ~0xF0 & ones
        memo = {}

        def function(net, depth=0):
            if net in inputs:
                return inputs[net]
            if net in memo:
                return memo[net]
            memo[net] = None
            driver = drivers.get(net)
            if driver is None or depth > 40:
                return None
            (name, kind, pins), pin = driver
            library = cells[kind]
            text = library["pins"][pin]["function"]
            if library["sequential"] or not text:
                return None
            tree = parse_function(text)
            values = {}
            for input_pin in re.findall(r"[A-Za-z_][\w\[\]]*", text):
                if input_pin not in pins:
                    return None
                values[input_pin] = function(pins[input_pin], depth + 1)
                if values[input_pin] is None:
                    return None
            memo[net] = evaluate(tree, values, ones)
            return memo[net]

        # the combinational cone below stage4 that depends on the three inputs alone
        cone = set()
        selected = []
        pending = [stage4]
        while pending:
            net = pending.pop()
            for (name, kind, pins), pin in loads.get(net, []):
                library = cells.get(kind)
                if library is None or library["sequential"]:
                    continue
                for output_pin, output_net in pins.items():
                    if library["pins"].get(output_pin, {}).get("direction") != "output":
                        continue
                    if output_net in cone or function(output_net) is None:
                        continue
                    cone.add(output_net)
                    pending.append(output_net)
                    if function(output_net) == selection:
                        selected.append(output_net)
        # the first net of the selection, before any buffer or inverter pair
        roots = []
        for net in selected:
            seen = set()
            pending = [input_net for input_pin, input_net in drivers[net][0][2].items() if input_pin != drivers[net][1]]
            upstream = False
            while pending and not upstream:
                other = pending.pop()
                if other in seen or other in inputs or other not in cone:
                    continue
                seen.add(other)
                upstream = other in selected
                (name, kind, pins), pin = drivers[other]
                pending += [pins[input_pin] for input_pin in pins if input_pin != pin]
            if not upstream:
                roots.append(net)

        gates = {}
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in inputs or net not in drivers:
                continue
            (name, kind, pins), pin = drivers[net]
            if name in gates:
                continue
            gates[name] = (kind, pins)
            library = cells[kind]
            pending += [pins[input_pin] for input_pin in pins
                        if library["pins"].get(input_pin, {}).get("direction") == "input"]

        clears = sum(1 for net in selected for (name, kind, pins), pin in loads.get(net, []) if pin == "RESET_B")

        # clears that the selection reaches only through further logic (an AND of two resets)
        further = 0
        reached = set(selected) | {stage4}
        pending = list(reached)
        while pending:
            net = pending.pop()
            for (name, kind, pins), pin in loads.get(net, []):
                library = cells.get(kind)
                if net not in selected and net != stage4 and pin == "RESET_B":
                    further += 1
                if library is None or library["sequential"]:
                    continue
                for output_pin, output_net in pins.items():
                    if library["pins"].get(output_pin, {}).get("direction") == "output" and output_net not in reached:
                        reached.add(output_net)
                        pending.append(output_net)
        direct = sum(1 for net in roots for (name, kind, pins), pin in loads.get(net, []) if pin == "RESET_B")
        results.append({"instance": path, "roots": roots, "gates": gates, "clears": clears, "direct": direct,
                        "further": further,
                        "buffered_nets": len(selected) - len(roots),
                        "inputs": {"test_mode": test_net, "rst_n_in": reset_in, "stage4": stage4}})
    return results, drivers


def single_input(cells, kind, pin):
    """'buffer' or 'inverter' for a cell output that follows its one input A, else None."""
    library = cells.get(kind)
    if library is None or library["sequential"] or not library["pins"].get(pin, {}).get("function"):
        return None
    inputs = [name for name, entry in library["pins"].items() if entry.get("direction") == "input"]
    if inputs != ["A"]:
        return None
    value = evaluate(parse_function(library["pins"][pin]["function"]), {"A": 0b01}, 0b11)
    return {0b01: "buffer", 0b10: "inverter"}.get(value)


def buffer_source(net, drivers, cells):
    """The net before buffers and inverter pairs."""
    while net in drivers:
        (name, kind, pins), pin = drivers[net]
        role = single_input(cells, kind, pin)
        if role == "buffer" and "A" in pins:
            net = pins["A"]
            continue
        if role == "inverter" and pins.get("A") in drivers:
            (first_name, first_kind, first_pins), first_pin = drivers[pins["A"]]
            if single_input(cells, first_kind, first_pin) == "inverter" and "A" in first_pins:
                net = first_pins["A"]
                continue
        break
    return net


def kept(result, cells, drivers):
    """A selection passes when one mux2 cell of the synchronizer drives it, with buffers alone beside it."""
    if len(result["roots"]) != 1:
        return "%d nets carry the selection before any buffer" % len(result["roots"])
    (name, kind, pins), pin = drivers[result["roots"][0]]
    if not MUX_CELL.match(kind) or name != result["instance"] + "/" + SELECT_NAME:
        return "the selection is driven by %s (%s)" % (name, kind)
    for other, (other_kind, other_pins) in result["gates"].items():
        if other == name:
            continue
        outputs = [p for p in other_pins if cells[other_kind]["pins"].get(p, {}).get("direction") == "output"]
        if [single_input(cells, other_kind, p) for p in outputs] not in (["buffer"], ["inverter"]):
            return "%s (%s) lies between the inputs and the selection cell" % (other, other_kind)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--test-mode", default="test_mode", help="top port of the test mode")
    parser.add_argument("--expect", type=int, help="synchronizers that the netlist must hold")
    parser.add_argument("--require-cell", action="store_true",
                        help="fail unless each selection is the synchronizer's own mux2 cell")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        modules = read_modules(args.netlist)
        leaves, nets = flatten(modules, args.top, cells)
        results, drivers = analyse(leaves, nets, cells, args.test_mode)
    except (OSError, ValueError, IndexError, KeyError, NetlistError) as error:
        print("reset selection FAIL: %s" % error)
        return 1

    failures = []
    if not results:
        failures.append("no reset synchronizer found")
    if args.expect is not None and len(results) != args.expect:
        failures.append("%d synchronizers found, %d expected" % (len(results), args.expect))
    print("instance\tcells\tclears\tdirect\tfurther\tselection")
    for result in results:
        gates = ", ".join("%s (%s)" % (name, kind) for name, (kind, pins) in sorted(result["gates"].items()))
        print("%s\t%d\t%d\t%d\t%d\t%s" % (result["instance"], len(result["gates"]), result["clears"],
                                          result["direct"], result["further"], gates or "-"))
        if args.require_cell and not result["roots"]:
            failures.append("%s: no net carries test_mode ? rst_n_in : stage4" % result["instance"])
        elif args.require_cell:
            problem = kept(result, cells, drivers)
            if problem:
                failures.append("%s: %s" % (result["instance"], problem))
    for failure in failures:
        print("reset selection FAIL: %s" % failure)
    if not failures:
        print("reset selection PASS: %d synchronizers%s" % (
            len(results), ", each through its own mux2 cell" if args.require_cell else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
