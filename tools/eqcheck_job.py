#!/usr/bin/env python3
"""Writes the equivalence job of a netlist and the netlist copy that it reads. The golden side
is the RTL reference, whose boxes and synthesis stages are already in FOLDER/in, or another
netlist of the same level."""

import argparse
import os
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\") not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"module {top} lacks one of the ports {' '.join(ports)}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;" % re.escape(port), re.M)
        if not declaration.search(body):
            sys.exit(f"no output declaration of {port} in module {top}")
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body, count=1)
    return text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", help="a netlist in place of the RTL reference")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    copies = [(arguments.netlist, "netlist.v")]
    if arguments.golden:
        copies.append((arguments.golden, "golden.v"))
    for path, name in copies:
        with open(path) as source:
            text = source.read()
        if arguments.remove_port:
            text = drop_ports(text, arguments.top, arguments.remove_port)
        with open(os.path.join(arguments.folder, "in", name), "w") as copy:
            copy.write(text)

    # an x of the RTL (a read past an array's end, say) may take any value in the netlist
    loose = []
    if not arguments.golden:
        with open(os.path.join(arguments.folder, "in", "ref.findings")) as findings:
            for line in findings:
                kind, _, place = line.strip().partition(" ")
                if kind in ("x", "undriven", "full_case", "parallel_case"):
                    loose.append(f"{kind} {place}")
    for item in loose:
        print(f"unknown value in the RTL, taken as free: {item}")

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant))
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in arguments.liberty)
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clock)
    if arguments.golden:
        job = [
            "input_paths:",
            "  - ['in/golden.v']",
            "  - ['in/netlist.v']",
        ]
    else:
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/netlist.v', 'in/ref.v.boxes']",
        ]
    job += [
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"clock: [{clocks}]",
    ]
    if not arguments.golden:
        job += [f"golden_x: {'dont_care' if loose else 'free'}", "coarse_cells: true"]
    # several clocks leave pulses at clocks and crossings to the crossing and timing checks
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    if constants:
        job.append(f"constants: {{{constants}}}")
    if not arguments.golden:
        job.append("hints: ['in/stages']")
    job += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
    ]
    with open(os.path.join(arguments.folder, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
