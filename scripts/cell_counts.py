#!/usr/bin/env python3
"""Cell counts and area of a hierarchical gate netlist, by instance."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
BUFFERS = re.compile(r"^sg13g2_(buf|tiehi|tielo)")
REGISTERS = re.compile(r"^sg13g2_s?df")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_modules(path):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
    source = re.sub(r"//[^\n]*", "", source)
    modules = {}
    for body in re.split(r"\bendmodule\b", source):
        header = MODULE.search(body)
        if not header:
            continue
        name = header.group(1).strip().lstrip("\\")
        instances = []
        for statement in body[header.end():].split(";"):
            found = INSTANCE.match(statement)
            if not found:
                continue
            kind = found.group(1).strip().lstrip("\\")
            if kind in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            instances.append((kind, found.group(2).strip().lstrip("\\")))
        modules[name] = instances
    return modules


def tally(modules, areas, module, totals, path, depth, rows):
    count = {"cells": 0, "logic": 0, "registers": 0, "macros": 0, "area": 0.0}
    for kind, name in modules[module]:
        if kind in modules:
            part = tally(modules, areas, kind, totals, f"{path}/{name}" if path else name, depth, rows)
            for key in count:
                count[key] += part[key]
        elif kind.startswith("sg13g2_"):
            count["cells"] += 1
            count["logic"] += 0 if BUFFERS.match(kind) else 1
            count["registers"] += 1 if REGISTERS.match(kind) else 0
            count["area"] += areas.get(kind, 0.0)
        else:
            count["macros"] += 1
    if path.count("/") < depth:
        rows.append((path or "(all)", count))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=2, help="levels of instances listed")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for cell areas")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    areas = read_areas(arguments.liberty)
    rows = []
    tally(modules, areas, arguments.top, None, "", arguments.depth, rows)

    print("instance\tcells\tlogic_cells\tregisters\tmacros\tcell_area_um2")
    for path, count in sorted(rows):
        print(f"{path}\t{count['cells']}\t{count['logic']}\t{count['registers']}\t{count['macros']}\t{count['area']:.0f}")


if __name__ == "__main__":
    main()
