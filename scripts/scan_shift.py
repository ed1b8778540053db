#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist from scan_in to scan_out and shifts a pattern
through all of them in a gate-level simulation with cell models written from Liberty."""

import argparse
import os
import re
import subprocess
import sys

from liberty_models import read_cells

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "..", "tests", "scan")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|.", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text)
                       if not (token[0].isspace() or token.startswith("//") or token.startswith("/*")
                               or token.startswith("(*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return "\\" + token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            self.take()
            width, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek():
            if self.take() != "module":
                continue
            module = Module(self.name())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append("\\" + token[1:] if token.startswith("\\") else token)
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            span = self.range() if self.peek() == "[" else None
            while True:
                name = self.name()
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            if len(target) != len(source):
                raise ValueError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
            module.assigns += list(zip(target, source))
            return
        cell = keyword
        if self.peek() == "#":
            raise ValueError(f"{module.name}: parameters on instance of {cell}")
        instance = self.name()
        connections = []
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            connections.append((pin, bits))
        self.take(")")
        self.take(";")
        module.instances.append((cell, instance, connections))


class Tracer:
    def __init__(self, modules, cells, scan_in, scan_out, enable="scan_en"):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.enable = enable
        self.enables = {}
        self.chains = {}

    def enable_nets(self, module, loads, pins):
        """The scan enable's net and the nets that buffers and inverter pairs drive from it."""
        seen = set()
        stack = [(self.enable, False)] if module.directions.get(self.enable) == "input" else []
        while stack:
            net, inverted = stack.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for cell, instance, pin in loads.get(net, []):
                if cell == "assign":
                    stack.append((instance, inverted))
                elif cell in self.cells:
                    follower = self.cells[cell].follower()
                    if follower and pin == follower[0]:
                        output = pins.get((instance, self.cells[cell].outputs()[0]))
                        if output:
                            stack.append((output, inverted ^ follower[1]))
        return {net for net, inverted in seen if not inverted}

    def enable_gate(self, cell, instance, pin, pins, enables):
        """The output net of a two-input AND whose other input is the scan enable, else None.
        Such a gate blocks a scan output in the functional mode and passes it in shift."""
        library_cell = self.cells[cell]
        inputs = library_cell.inputs()
        outputs = library_cell.outputs()
        if library_cell.flop or library_cell.latch or len(inputs) != 2 or len(outputs) != 1 or pin not in inputs:
            return None
        function = library_cell.pins[outputs[0]].get("function", "").replace(" ", "").strip("()")
        if function not in ("%s*%s" % tuple(inputs), "%s*%s" % tuple(reversed(inputs)),
                            "%s&%s" % tuple(inputs), "%s&%s" % tuple(reversed(inputs))):
            return None
        other = inputs[1] if pin == inputs[0] else inputs[0]
        if pins.get((instance, other)) not in enables:
            return None
        return pins.get((instance, outputs[0]))

    def connectivity(self, module):
        loads = {}
        pins = {}
        for cell, instance, connections in module.instances:
            for pin, bits in connections:
                if cell in self.modules:
                    width = len(self.modules[cell].bits(pin))
                    if len(bits) != width:
                        raise ValueError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, not {width}")
                    names = self.modules[cell].bits(pin)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for name, net in zip(names, bits):
                    loads.setdefault(net, []).append((cell, instance, name))
                    pins[(instance, name)] = net
        for target, source in module.assigns:
            loads.setdefault(source, []).append(("assign", target, ""))
        return loads, pins

    def sinks(self, module, loads, pins, start, inverted):
        """Chain elements reached from a net through buffers, inverters, assigns and scan
        output gates."""
        if module.name not in self.enables:
            self.enables[module.name] = self.enable_nets(module, loads, pins)
        enables = self.enables[module.name]
        found = []
        stack = [(start, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(re.escape(self.scan_out) + r"\[(\d+)\]", net)
            if match and module.directions.get(self.scan_out) == "output":
                found.append(("port", int(match.group(1)), inverted))
            for cell, instance, pin in loads.get(net, []):
                if cell == "assign":
                    stack.append((instance, inverted))
                elif cell in self.modules:
                    match = re.fullmatch(re.escape(self.scan_in) + r"\[(\d+)\]", pin)
                    if match:
                        found.append(("block", (cell, instance, int(match.group(1))), inverted))
                elif cell in self.cells:
                    library_cell = self.cells[cell]
                    follower = library_cell.follower()
                    if library_cell.flop and pin in library_cell.pin_of_type("scan_in"):
                        found.append(("flop", (cell, instance), inverted))
                    elif library_cell.latch and pin == library_cell.latch[0].attributes.get("data_in"):
                        found.append(("latch", (cell, instance), inverted))
                    elif follower and pin == follower[0]:
                        output = pins.get((instance, library_cell.outputs()[0]))
                        if output:
                            stack.append((output, inverted ^ follower[1]))
                    else:
                        output = self.enable_gate(cell, instance, pin, pins, enables)
                        if output:
                            stack.append((output, inverted))
        return found

    def outputs(self, cell, instance, pins):
        """Nets driven by a flop or latch, with their polarity against the stored state."""
        library_cell = self.cells[cell]
        state, state_negated = library_cell.state_names()
        driven = []
        for name in library_cell.outputs():
            function = library_cell.pins[name].get("function", "").strip("() ")
            if function in (state, state_negated) and (instance, name) in pins:
                driven.append((pins[(instance, name)], function == state_negated))
        return driven

    def trace(self, module_name):
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        loads, pins = self.connectivity(module)
        chains = {}
        for start in module.bits(self.scan_in):
            index = int(re.search(r"\[(\d+)\]$", start).group(1))
            net, inverted, length, members, visited = start, False, 0, [], set()
            while True:
                found = self.sinks(module, loads, pins, net, inverted)
                if len(found) != 1:
                    where = f"after {members[-1]}" if members else "at its input"
                    problem = "ends nowhere" if not found else f"forks to {len(found)} elements"
                    raise ValueError(f"{module_name}: chain {index} {problem} {where} ({length} flops)")
                kind, element, inverted = found[0]
                if kind == "port":
                    if length == 0:
                        raise ValueError(f"{module_name}: chain {index} holds no flops")
                    if element != index:
                        raise ValueError(f"{module_name}: chain from {self.scan_in}[{index}] ends at "
                                         f"{self.scan_out}[{element}]")
                    chains[index] = (length, inverted, members)
                    break
                if kind == "block":
                    cell, instance, block_index = element
                    block_length, block_inverted, _ = self.trace(cell)[block_index]
                    length += block_length
                    inverted ^= block_inverted
                    members.append(f"{instance} chain {block_index}")
                    net = pins[(instance, f"{self.scan_out}[{block_index}]")]
                    continue
                cell, instance = element
                if instance in visited:
                    raise ValueError(f"{module_name}: chain {index} runs through {instance} twice")
                visited.add(instance)
                if kind == "flop":
                    length += 1
                    members.append(instance)
                candidates = [(net, inverted ^ negated) for net, negated in self.outputs(cell, instance, pins)]
                reached = [(net, polarity) for net, polarity in candidates if self.sinks(module, loads, pins, net, polarity)]
                if len(reached) != 1:
                    raise ValueError(f"{module_name}: chain {index} cannot go on from {instance}")
                net, inverted = reached[0]
        self.chains[module_name] = chains
        return chains

    def scan_flops(self, module_name):
        count = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif cell in self.cells and self.cells[cell].flop and self.cells[cell].pin_of_type("scan_in"):
                count += 1
        return count

    def used_cells(self, module_name, found=None):
        found = set() if found is None else found
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                self.used_cells(cell, found)
            else:
                found.add(cell)
        return found

    def count_cells(self, module_name, names):
        count = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                count += self.count_cells(cell, names)
            elif cell in names:
                count += names[cell]
        return count


def read_chain_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            if not line.startswith("chain "):
                continue
            match = re.match(r"chain (\d+): (\S+), (\d+) flops, ", line)
            if not match:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        sys.exit(f"{path}: no chains listed")
    return lengths


def write_shell(path, module, arguments):
    width = len(module.bits(arguments.scan_in))
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_level (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in arguments.clock:
            value = "clk"
        elif port in (arguments.scan_in, arguments.scan_out):
            value = port
        elif direction == "output":
            value = ""
        elif port in arguments.high:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            sys.exit(f"{module.name}: port {port} has no direction")
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return width


def run(command, log, timeout):
    sys.stdout.flush()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"time-out after {timeout} s: {' '.join(command)} (log {log})")
        except FileNotFoundError:
            sys.exit(f"cannot run {command[0]}")
    if status != 0:
        with open(log) as text:
            tail = text.readlines()[-20:]
        sys.exit("".join(tail) + f"exit {status}: {' '.join(command[:3])} ... (log {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist and those of its blocks")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="hand-written cell and macro models")
    parser.add_argument("--chain-report", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", nargs="+", default=["clk_samp", "clk_ring"])
    parser.add_argument("--high", nargs="*", default=["scan_en", "test_mode", "rst_samp_n", "rst_ring_n"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    parser.add_argument("--simulator", default="verilator")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # netlists and chains
    cells = read_cells(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        with open(path) as source:
            try:
                modules.update(Parser(source.read()).modules())
            except ValueError as error:
                sys.exit(f"{path}: {error}")
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    tracer = Tracer(modules, cells, arguments.scan_in, arguments.scan_out)
    try:
        chains = tracer.trace(arguments.top)
    except (ValueError, KeyError) as error:
        sys.exit(f"chain trace: {error}")
    flops = tracer.scan_flops(arguments.top)
    traced = sum(length for length, _, _ in chains.values())
    for index in sorted(chains):
        length, inverted, members = chains[index]
        ends = members[0] if members[0] == members[-1] else f"{members[0]} to {members[-1]}"
        print(f"chain {index}: {length} flops{', inverted' if inverted else ''}, {ends}")
    print(f"scan flops on chains: {traced} of {flops}")
    problems = []
    if traced != flops:
        problems.append(f"{flops - traced} scan flops are on no chain")
    for path in arguments.chain_report:
        for index, length in sorted(read_chain_report(path).items()):
            if index not in chains:
                problems.append(f"{path}: chain {index} is not in the netlist")
            elif chains[index][0] != length:
                problems.append(f"{path}: chain {index} listed with {length} flops, traced {chains[index][0]}")

    # bench inputs
    chain_file = os.path.join(arguments.out, "chains.hex")
    with open(chain_file, "w") as out:
        for index in range(len(chains)):
            length, inverted, _ = chains[index]
            out.write(f"{(int(inverted) << 31) | length:08x}\n")
    width = write_shell(os.path.join(arguments.out, "scan_dut.sv"), modules[arguments.top], arguments)
    used = tracer.used_cells(arguments.top) - set(modules)
    modelled = set()
    for path in arguments.models:
        with open(path) as source:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    unmodelled = sorted(name for name in used if name not in cells and name not in modelled)
    if unmodelled:
        sys.exit(f"no model for: {' '.join(unmodelled)}")
    library_cells = sorted(name for name in used if name in cells)
    models = os.path.join(arguments.out, "cells.v")
    run([sys.executable, os.path.join(HERE, "liberty_models.py"), "--liberty", *arguments.liberty,
         "--cells", *library_cells, "--hand", *arguments.models, "-o", models], os.path.join(arguments.out, "models.log"), 600)
    check = os.path.join(BENCH, "memory_shift_check.sv")
    with open(check) as source:
        ports = {}
        for macro in re.findall(r"^bind\s+(\w+)\s+memory_shift_check", source.read(), re.M):
            ports[macro] = ports.get(macro, 0) + 1
    memories = tracer.count_cells(arguments.top, ports)

    # build and shift
    build = os.path.join(arguments.out, "build")
    command = [arguments.simulator, "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL",
               "-j", str(arguments.threads), "-Mdir", build, "--top-module", "tb_scan_shift", f"-GCHAINS={width}",
               models, *arguments.models, *arguments.netlist, os.path.join(arguments.out, "scan_dut.sv"),
               check, os.path.join(BENCH, "tb_scan_shift.sv")]
    run(command, os.path.join(arguments.out, "build.log"), arguments.timeout)
    log = os.path.join(arguments.out, "shift.log")
    run([os.path.join(build, "Vtb_scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
         f"+chains={chain_file}", f"+memories={memories}"], log, arguments.timeout)

    # results
    seen = {}
    verdict = None
    with open(log) as text:
        for line in text:
            match = re.match(r"CHAIN (\d+) length (\d+) arrival (-?\d+) mismatches (\d+)$", line.strip())
            if match:
                index, length, arrival, mismatches = map(int, match.groups())
                seen[index] = (length, arrival, mismatches)
                if mismatches or arrival != length:
                    problems.append(f"chain {index}: {length} flops, pattern arrived after {arrival} clocks, "
                                    f"{mismatches} bits wrong")
            elif line.startswith("MEMORY PORTS"):
                print(line.strip())
            elif line.startswith("SCAN SHIFT "):
                verdict = line.split()[2]
            elif "%Error" in line or "%Warning" in line or "memory port enabled" in line:
                problems.append(line.strip())
    if sorted(seen) != list(range(len(chains))):
        problems.append(f"{log}: results for {len(seen)} of {len(chains)} chains")
    if verdict is None:
        problems.append(f"{log}: no verdict")
    elif verdict != "PASS" and not problems:
        problems.append(f"{log}: bench verdict {verdict}")
    print(f"{len(seen)} chains shifted, longest {max(length for length, _, _ in chains.values())} flops")
    if problems:
        print("\n".join(problems))
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
