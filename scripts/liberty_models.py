#!/usr/bin/env python3
"""Functional Verilog models of standard cells, written from their Liberty function and ff groups.

Cells with a latch, a state table or a three-state output need a hand-written model."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token[1:-1] if token[0] == '"' else token


def parse_liberty(path):
    with open(path) as source:
        tokens = list(tokens_of(source.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [item for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = end + 1
        else:
            raise ValueError(f"{path}: unexpected '{token}' after token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.pins = {}
        for pin in group.find("pin"):
            for name in pin.arguments:
                self.pins[name] = pin.attributes
        self.flop = group.find("ff")
        self.latch = group.find("latch")
        self.statetable = group.find("statetable")
        self.three_state = any("three_state" in pin for pin in self.pins.values())

    def direction(self, pin):
        return self.pins[pin].get("direction", "")

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "output"]

    def pin_of_type(self, nextstate_type):
        return [name for name, pin in self.pins.items() if pin.get("nextstate_type") == nextstate_type]

    def state_names(self):
        group = (self.flop or self.latch)[0]
        return group.arguments

    def follower(self):
        """Returns (input, inverted) for a buffer or inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.flop or self.latch or self.statetable:
            return None
        function = self.pins[outputs[0]].get("function", "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return inputs[0], True
        return None


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.groups:
            for group in top.find("cell"):
                cells.setdefault(group.arguments[0], Cell(group))
    return cells


def verilog_expression(function, names):
    text = function.replace(" ", "")
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]|.", text):
        if token in names:
            out.append(token)
        elif token in "01":
            out.append("1'b" + token)
        elif token in "!*+^()&|":
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise ValueError(f"cannot read '{token}' in function '{function}'")
    return " ".join(out).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def write_model(cell):
    if cell.latch or cell.statetable or cell.three_state:
        raise ValueError(f"{cell.name} needs a hand-written model")
    ports = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell.inputs()]
    lines += [f"  output {name};" for name in cell.outputs()]
    names = set(cell.pins)

    if cell.flop:
        flop = cell.flop[0]
        state, state_negated = flop.arguments
        names |= {state, state_negated}
        attributes = flop.attributes
        if "clear" in attributes and "preset" in attributes:
            raise ValueError(f"{cell.name}: clear and preset together need a hand-written model")
        lines += [f"  reg {state};", f"  wire {state_negated} = ~{state};"]
        clock = verilog_expression(attributes["clocked_on"], names)
        next_state = verilog_expression(attributes["next_state"], names)
        if "clear" in attributes or "preset" in attributes:
            kind = "clear" if "clear" in attributes else "preset"
            lines.append(f"  wire {kind} = {verilog_expression(attributes[kind], names)};")
            lines.append(f"  always @(posedge {clock} or posedge {kind})")
            lines.append(f"    if ({kind}) {state} <= 1'b{0 if kind == 'clear' else 1};")
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"  always @(posedge {clock}) {state} <= {next_state};")

    for name in cell.outputs():
        function = cell.pins[name].get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {name} has no function")
        lines.append(f"  assign {name} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell names to model")
    parser.add_argument("--hand", nargs="*", default=[], help="Verilog files whose modules are not written")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    handled = set()
    for path in arguments.hand:
        with open(path) as source:
            handled |= set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    missing = [name for name in arguments.cells if name not in cells and name not in handled]
    if missing:
        sys.exit(f"no Liberty cell or hand-written model for: {' '.join(sorted(missing))}")
    models = []
    for name in sorted(set(arguments.cells) - handled):
        try:
            models.append(write_model(cells[name]))
        except ValueError as error:
            sys.exit(str(error))
    with open(arguments.output, "w") as out:
        out.write("\n".join(models))
    print(f"{len(models)} cell models written to {arguments.output}, {len(handled)} hand-written")


if __name__ == "__main__":
    main()
